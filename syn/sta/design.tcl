# the routed design and its clocks, read from STA_DIR as prepare.py wrote it
set dir $env(STA_DIR)

read_liberty $dir/cells.lib
read_verilog $dir/routed.v
link_design top
read_sdf $dir/routed.sdf
source $dir/database.tcl

# reference and pll outputs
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
foreach clock [all_clocks] { puts "clock [get_name $clock] defined" }
