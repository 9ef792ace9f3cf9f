# usage: STA_DIR=DIR sta -no_init -exit syn/sta/hold.tcl, with DIR written by prepare.py
source [file dirname [info script]]/design.tcl

# nextpnr-ecp5 times the pll outputs as unrelated clocks, and so does this check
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
