# usage: STA_DIR=DIR sta -no_init -exit syn/sta/links.tcl, with DIR written by prepare.py
source [file dirname [info script]]/design.tcl

set_clock_groups -asynchronous -group ref_clk -group {tx_eclk core_clk} -group engine_clk -group bus_clk

# gray pointers and flush handshakes of the elastic fifo, each bounded by one period
set_max_delay -ignore_clock_latency 8.138 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.138 -from [get_clocks core_clk] -to [get_clocks rx_clk]

set rxdata [get_pins -of_objects [get_cells $gearing_cells] -filter "name =~ RXDATA*"]
set txdata [get_pins -of_objects [get_cells $gearing_cells] -filter "name =~ TXDATA*"]
set elastic [get_cells link_rx.elastic.*]
set outputs [get_ports {tx_clk_p tx_lane_p[*]}]

foreach kind {min max} {
  report_checks -path_delay $kind -through $rxdata -group_path_count 100 -endpoint_path_count 1 -digits 3 \
    -format json > $dir/ingress_$kind.json
  report_checks -path_delay $kind -to $txdata -group_path_count 100 -endpoint_path_count 1 -digits 3 \
    -format json > $dir/egress_$kind.json
  report_checks -path_delay $kind -to $elastic -group_path_count 1 -digits 3 -format json > $dir/fifo_in_$kind.json
  report_checks -path_delay $kind -from $elastic -group_path_count 1 -digits 3 -format json > $dir/fifo_out_$kind.json
  report_checks -path_delay $kind -to $outputs -unconstrained -group_path_count 100 -endpoint_path_count 1 \
    -digits 3 -format json > $dir/pins_$kind.json
}
