# Full place and route run 9: both images meet every clock on the committed seed and two or more others

Commit 86194b1, both 48-bin images, seeds 1 to 4 side by side, static placer,
router1. The changes since run 8 are registered write ready, read valid and
flush flags in the asynchronous FIFO, a local copy of the domain reset in every
core and engine unit, released in step, and resets taken off the data
registers of the order, transform and result units. Every seed was routed to
the end.

| Image, seed | core_clk | engine_clk | rx_clk | bus_clk | routing time |
|---|---|---|---|---|---|
| 32-element, 1 | 133.76 | 110.38 | 154.15 | 161.37 | 1,479 s |
| 32-element, 2 | 126.09 | 110.67 | 166.03 | 183.52 | 4,416 s |
| 32-element, 3 | 139.90 | 121.12 | 175.41 | 162.58 | 5,466 s |
| 32-element, 4 | 129.77 | 126.42 | 165.84 | 176.96 | 3,671 s |
| 64-element, 1 | 140.15 | 121.76 | 155.11 | 165.92 | 2,042 s |
| 64-element, 2 | 134.97 | 114.05 | 163.51 | 182.08 | 1,631 s |
| 64-element, 3 | 118.44 FAIL | 118.85 | 185.53 | 183.39 | 5,911 s |
| 64-element, 4 | 134.43 | 117.29 | 169.03 | 173.01 | 6,105 s |

Targets in MHz as nextpnr derives them: core_clk 122.94, engine_clk 92.17,
rx_clk 122.94, bus_clk 61.44. Before, run 8 reached 124.46 and 117.58 MHz on
seed 1. The run shared the machine with simulations and other place and route
jobs, so the routing times are two to three times those of an unloaded run.

| Resource, seed 1 | 32-element | 64-element |
|---|---|---|
| TRELLIS_COMB | 25,726 of 83,640 | 26,554 of 83,640 |
| TRELLIS_FF | 24,367 | 25,029 |
| DP16KD | 74 of 208 | 122 of 208 |
| MULT18X18D | 115 of 156 | 115 of 156 |

## Remaining paths

The worst core_clk path of every seed near its limit is the order unit's
accept decision: the lowest free report buffer half and slot, then the accept
net, which runs across the device to the report buffer and back.

```
Info:   clk-to-q  0.40  0.40 Source order.view_free_..._TRELLIS_FF_DI.Q
Info:    routing  2.24  5.61 Net order.accept_LUT4_Z_D[1] (81,86) -> (39,86)
Info:    routing  2.36  8.15 Net order.accept (39,86) -> (81,80)
Info:      setup  0.00  8.44 Source order.list_finish_..._TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 7.15 ns routing
```

## Routing time

Seeds 2 to 4 spent one to one and a half hours in the router. A router2 run of
32-element seed 2, stopped after five iterations, wrote its congestion maps.
The most congested nets are the grid pool's registered selects
(`grid_select`, named after `grid_owner`), its bank write enables and
addresses, each with 100 to 180 overused wires, and the congestion lies in
tile rows 56 to 65 between columns 44 and 84, where the engines' multipliers
meet the grid block RAMs. The crossbar between three engines and four grids
moves 144-bit words both ways through that band. A router2 run on each image
of the run 8 netlists had also been stopped, after 7 to 14 iterations with
6,185 to 16,114 wires still overused, so router1 stays.

## Hold and crossings

`syn/sta/hold.sh` ran after the run on the routed netlist and SDF of every
seed, at commit 7331c07. Hold is met on every clock of every seed. The worst
slack is 0.317 ns (core_clk or engine_clk, a register into a block RAM address
pin), and the divided clock reaches every gearing cell 0.150 ns after its edge
clock. These slacks hold no clock skew, because nextpnr's model gives the
clock networks none.

The crossing check that `make pnr` runs found four undeclared crossings on
every seed, all from the stop_shift handshake's held word into destination
flip-flops that synthesis had named after their loads. The table row now also
matches the destination by module, and the check of seed 1 then passes that
row in both images (worst 1.64 ns against 10.85). The other rows of the table
at that commit describe the ingress close, which this run predates.
