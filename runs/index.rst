Sancerre-VFMA runs
==================

Each row is one flow run that decided something. Slack is the worst setup
slack at SS and hold the worst hold slack at FF, both from the flow's own
timing at that stage (no extracted parasitics before routing). The records
below the table give the cause and fix of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Cells
   * - tile-1
     - ``vfma_tile``
     - 275aa8f
     - clock tree (trial)
     - −1.7
     - not recorded
     - +10.1
     - not run
     - not run
     - 3,965
     - 31,048
   * - tile-2
     - ``vfma_tile``
     - b13a936
     - GDS and views
     - +2.2
     - 0
     - +6.0
     - 0 (after two extra iterations)
     - 0 (router)
     - 3,893
     - 30,667
   * - top-1
     - ``vfma_top``
     - 0045438, without the tile reset register
     - placement, ideal clocks
     - −328.1
     - −4,610
     - 162 violations, no hold repair yet
     - not run
     - not run
     - 14 tiles and 17,506 own cells
     - 17,506 own, 14,040 taps

Records
-------

.. toctree::

   tile-1
   lanes
   function-1
   tile-2
   top-1
