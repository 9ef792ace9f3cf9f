# Crossing check of full run 8

The netlists of full run 8 (commit bcfeb0b, the same RTL as 0281916; their
input stamps match that checkout) were placed and routed again on seed 1 with
the static placer, this time writing the routed netlist and its SDF. The clocks
came out as in run 8 (32-element: core_clk 124.46, engine_clk 120.21, rx_clk
175.75, bus_clk 162.79 MHz; 64-element: core_clk 117.58 FAIL, engine_clk
135.63, rx_clk 178.22, bus_clk 162.79 MHz), so the routing is that of run 8.
The 32-element image was routed twice in separate runs, and the two SDF files
are the same byte for byte. The check was then run
on each image:

```
python3 syn/check_crossings.py img32-1-routed.json img32-1.sdf --commit bcfeb0b
python3 syn/check_crossings.py img64-1-routed.json img64-1.sdf --commit bcfeb0b
```

It reads a netlist of about 110 MB and 850,000 lines of SDF in 16 s. It finds
741 crossing paths in the 32-element image and 742 in the 64-element one,
every one in a row of the crossing table, and every bounded row within its
bound in both images.

## Figures

Worst delay of each row, with the skew of a Gray pointer in parentheses.

| From | To | Carries | 32-element ns | 64-element ns | Bound ns |
|---|---|---|---|---|---|
| rx_clk | core_clk | elastic FIFO write pointer | 1.16 (0.52) | 1.43 (0.57) | 8.14 |
| core_clk | rx_clk | elastic FIFO read pointer | 1.12 (0.36) | 1.40 (0.64) | 8.14 |
| rx_clk | core_clk | elastic FIFO flush request and acknowledge | 0.94 | 1.04 | 8.14 |
| core_clk | rx_clk | elastic FIFO flush request and acknowledge | 1.12 | 1.16 | 8.14 |
| rx_clk | core_clk | receive events, block RAM |  |  | none |
| core_clk | engine_clk | grid FIFO write pointer | 1.33 (0.52) | 0.97 (0.21) | 8.14 |
| engine_clk | core_clk | grid FIFO read pointer | 1.17 (0.40) | 1.18 (0.54) | 8.14 |
| core_clk | engine_clk | grid FIFO flush request and acknowledge | 1.38 | 1.35 | 10.85 |
| engine_clk | core_clk | grid FIFO flush request and acknowledge | 1.13 | 1.19 | 8.14 |
| core_clk | engine_clk | grid words, LUT RAM | 0.12 | 0.12 | 21.70 |
| engine_clk | core_clk | pair-list FIFO write pointer | 1.31 (0.54) | 1.33 (0.54) | 8.14 |
| core_clk | engine_clk | pair-list FIFO read pointer | 1.15 (0.38) | 1.12 (0.48) | 8.14 |
| engine_clk | core_clk | pair-list FIFO flush request and acknowledge | 1.36 | 1.02 | 8.14 |
| core_clk | engine_clk | pair-list FIFO flush request and acknowledge | 1.31 | 1.16 | 10.85 |
| engine_clk | core_clk | pair lists, LUT RAM | 0.12 | 0.12 | 16.30 |
| rx_clk | core_clk | watch bit | 0.92 | 0.85 | 8.14 |
| rx_clk | core_clk | link aligned | 0.94 | 1.27 | 8.14 |
| core_clk | rx_clk | ingress reset | 1.20 | 1.66 | none |
| core_clk | rx_eclk | ingress edge clock stop | 1.64 | 0.53 | 8.14 |
| core_clk | rx_clk | ingress divider and gearing reset | 1.87 | 1.11 | 8.14 |
| pll_lock | ref_clk | PLL lock | 2.58 | 2.05 | none |
| ref_clk | tx_eclk | transmit edge clock stop | 1.11 | 1.92 | 32.55 |
| ref_clk | core_clk | transmit divider reset | 0.91 | 1.79 | 32.55 |
| ref_clk | core_clk | transmit gearing started | 2.50 | 3.72 | none |
| pins, pll_lock | core, engine, bus | board reset and PLL lock | 5.42 | 6.07 | none |
| bus_clk | core_clk | core_soft_reset | 2.68 | 3.35 | none |
| bus_clk | engine_clk | engine_soft_reset | 2.71 | 3.46 | none |
| bus_clk | core_clk | rx_soft_reset | 0.92 | 1.45 | 8.14 |
| core_clk | bus_clk | STATUS bits of the core and ingress | 2.11 | 2.61 | 16.30 |
| engine_clk | bus_clk | STATUS bit engine_in_reset | 1.07 | 0.97 | 16.30 |
| pll_lock | bus_clk | STATUS bit pll_lock | 2.72 | 2.20 | none |
| bus_clk | core_clk | counter snapshot request | 0.91 | 1.42 | 8.14 |
| core_clk | bus_clk | counter snapshot acknowledge | 0.92 | 0.78 | 16.30 |
| core_clk | bus_clk | counter snapshot | 4.68 | 5.61 | 16.30 |
| core_clk | bus_clk | error count interrupt | 1.48 | 1.48 | 16.30 |
| bus_clk | engine_clk | stop_shift | 1.65 | 1.95 | 10.85 |
| pins | bus_clk | quad-SPI | 2.84 | 1.89 | none |
| pins | rx_eclk | ingress lanes | 0.05 | 0.05 | none |

Before this run the interface document gave one figure, 0.97 ns for an
elastic FIFO pointer bit, with no run behind it. The longest pointer bit is now
1.43 ns (elastic FIFO write pointer, 64-element image) and the largest skew
0.64 ns. Every bounded path is shorter than its bound by a factor of 2.9 or
more, the counter snapshot of the 64-element image being the closest (5.61
against 16.3 ns).

## Cause and fix

The first run on the 32-element netlist reported 133 undeclared crossings
between core_clk and engine_clk, all at multipliers. nextpnr-ecp5 writes CLK0 as the
clock of every MULT18X18D register in the SDF, but an engine multiplier that
shares a DSP block with a transform multiplier runs on CLK2 (engine_clk) while
CLK0 carries core_clk. The check now takes a multiplier's clock from its
`REG_*_CLK` parameters and fails when a multiplier uses two clocks.

The next run left four undeclared paths, the first and last flags of the grid
and pair-list FIFO words. Their read registers are named after the nets they
drive (`engines.g_first`, `order.pl_first`), and the two storage rows now name
them too.

## Planted faults

A copy of the SDF with the routed delay from one elastic FIFO write pointer
bit to its first synchronizer flop set to 9 ns fails:

```
| rx_clk | core_clk | elastic FIFO write pointer | Gray code into two flops | 10 | 9.39 | 8.75 | 8.14 | link_rx.elastic.wr_gray to link_rx.elastic.wr_gray_meta_TRELLIS_FF_Q_3/M | img32-48/routed-1.json at bcfeb0b | FAIL |
741 crossing paths in 38 of 38 table rows, 1 failures
```

A copy of the netlist with the second flop of the snapshot acknowledge
synchronizer moved to core_clk fails with five undeclared crossings:

```
ERROR undeclared crossing bus_clk to core_clk: bus.acknowledge_sync.meta to bus.acknowledge_sync.stable, 1 paths, worst 0.71 ns, first into bus.acknowledge_sync.stable_TRELLIS_FF_Q/M
ERROR undeclared crossing core_clk to bus_clk: bus.acknowledge_sync.stable to bus.snapshot_request, 1 paths, worst 1.81 ns, first into bus.snapshot_request_TRELLIS_FF_Q/CE
748 crossing paths in 38 of 38 table rows, 5 failures
```

The same two faults, a table row that the netlist lacks and an unparsed SDF
line are planted in a small two-clock design by `make syn-test`.

## Not checked

- Seeds 2 to 4 of either image were not checked. No routed netlist with SDF
  exists for them: seed 4 of the 32-element image routed in run 8 without
  one, and the later runs on seeds 2 and 3 did not converge and were stopped.
- The write time of the LUT RAM is not in the figures of the two LUT RAM rows,
  because the SDF has no arc for it.
- Rows marked none (resets, PLL lock, pins) are listed with their delays but
  not bounded.
- Review rows C1 (`stop_shift` bits synchronized one by one) and C2 (STATUS
  bits formed in LUTs ahead of the synchronizer) stay open. The check lists
  both and bounds their delay, which does not remove either fault.
