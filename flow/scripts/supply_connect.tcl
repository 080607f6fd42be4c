# Supply pins of the cells that this stage added
# The stock flow connects them only in its final report, and the floorplan
# check holds every stage's database to connected supplies.
global_connect
