# usage: STA_DIR=DIR sta -no_init -exit syn/sta/hold.tcl, with DIR written by prepare.py
set dir $env(STA_DIR)

read_liberty $dir/cells.lib
read_verilog $dir/routed.v
link_design top
read_sdf $dir/routed.sdf
source $dir/database.tcl

# reference and pll outputs, which nextpnr-ecp5 times as unrelated clocks
create_clock -name ref_clk -period 32.552 [get_ports ref_clk]
create_clock -name tx_eclk -period 4.069 [get_pins clocks.pll/CLKOP]
create_clock -name engine_clk -period 10.851 [get_pins clocks.pll/CLKOS]
create_clock -name bus_clk -period 16.276 [get_pins clocks.pll/CLKOS2]
create_generated_clock -name core_clk -source [get_pins clocks.core_divider/CLKI] -divide_by 2 \
  [get_pins clocks.core_divider/CDIVX]

# sender's forwarded clock
create_clock -name rx_eclk -period 4.069 [get_ports rx_clk_p]
create_generated_clock -name rx_clk -source [get_pins link_rx.rx_divider/CLKI] -divide_by 2 \
  [get_pins link_rx.rx_divider/CDIVX]

set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group ref_clk -group {tx_eclk core_clk} -group engine_clk -group bus_clk \
  -group {rx_eclk rx_clk}

# worst hold path of every capture clock
report_checks -path_delay min -group_path_count 1 -digits 3 -format json > $dir/paths.json
report_checks -path_delay min -group_path_count 1 -digits 3 > $dir/hold.rpt

# divided clock against edge clock at every gearing cell, both sides
set boundary [get_pins [lmap cell $gearing_cells { string cat $cell /CLK }]]
report_checks -path_delay min -to $boundary -group_path_count 100 -endpoint_path_count 1 -digits 3 \
  -format json > $dir/boundary_hold.json
report_checks -path_delay max -to $boundary -group_path_count 100 -endpoint_path_count 1 -digits 3 \
  -format json > $dir/boundary_setup.json

report_clock_skew -hold -digits 3 >> $dir/hold.rpt
foreach clock [all_clocks] { puts "clock [get_name $clock] [get_property $clock period]" }
