#!/bin/bash
# Delay that one buffer adds between a clock pad (BUFx4_ASAP7_75t_SL, fed by a
# BUFx8 with a 15 ps input slew) and an ICGx4_ASAP7_75t_SL clock pin, at SS and
# FF, from the kit's Liberty tables with 2 fF on each net and no wire
# resistance. ECO 1 chose its clock buffer from this table (eco/eco1.tcl).
# Prints: corner, buffer, added rise delay in ps. Fails if any run prints no figure.
set -euo pipefail
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
buffers="BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R"

netlist() {
  if [[ $1 == NONE ]]; then
    echo "module t(input a, input e, output g); wire p0, q;
BUFx8_ASAP7_75t_SL d(.A(a), .Y(p0)); BUFx4_ASAP7_75t_SL pad(.A(p0), .Y(q));
ICGx4_ASAP7_75t_SL icg(.CLK(q), .ENA(e), .SE(e), .GCLK(g)); endmodule"
  else
    echo "module t(input a, input e, output g); wire p0, p, q;
BUFx8_ASAP7_75t_SL d(.A(a), .Y(p0)); BUFx4_ASAP7_75t_SL pad(.A(p0), .Y(p)); $1 x(.A(p), .Y(q));
ICGx4_ASAP7_75t_SL icg(.CLK(q), .ENA(e), .SE(e), .GCLK(g)); endmodule"
  fi
}

arrival() {
  netlist "$2" > "$work/t.v"
  cat > "$work/t.tcl" <<TCL
foreach f [glob $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_{SL,L,R}_1x_220121a.lef] { read_lef \$f }
foreach f [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_*_$1_nldm_220122.lib.gz $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_$1_nldm_220123.lib] { read_liberty \$f }
read_verilog $work/t.v
link_design t
create_clock -name c -period 1000 [get_ports a]
set_propagated_clock [all_clocks]
set_input_transition 15 [get_ports a]
foreach net [get_nets {p q}] { set_load 2 \$net }
report_worst_slack > /dev/null
puts "ARRIVAL [get_property [get_pins icg/CLK] arrival_max_rise]"
TCL
  local line
  line=$(openroad -no_splash -no_init -exit "$work/t.tcl" 2>&1 | grep '^ARRIVAL ' || true)
  if [[ -z $line ]]; then
    echo "buffer_delays.sh: no arrival for $2 at $1" >&2
    exit 1
  fi
  echo "${line#ARRIVAL }"
}

for corner in SS FF; do
  base=$(arrival $corner NONE)
  for buffer in $buffers; do
    with=$(arrival $corner "$buffer")
    printf '%s %-22s %5.1f\n' $corner "$buffer" "$(echo "$with - $base" | bc -l)"
  done
done
