# Full place and route run 8: the committed seed closes the 32-element image

Commit 0281916 (the same RTL as the commits after it up to the record), both
48-bin images, seeds 1 to 4 side by side, static placer. The change since run
7 is the registered stage on the result stream. The table holds the seeds that
had finished routing when this record was written. The others were still
routing and are not reported.

| Image, seed | core_clk | engine_clk | rx_clk | bus_clk |
|---|---|---|---|---|
| 32-element, 1 | 124.46 | 120.21 | 175.75 | 162.79 |
| 32-element, 4 | 122.94 FAIL | 131.29 | 174.13 | 162.79 |
| 64-element, 1 | 117.58 FAIL | 135.63 | 178.22 | 162.79 |

Targets in MHz as nextpnr derives them: core_clk 122.94, engine_clk 92.17,
rx_clk 122.94, bus_clk 61.44. Seed 1, the seed that `make pnr` commits to,
meets every clock that nextpnr times in the 32-element image. Seed 4 misses
core_clk by less than the last printed digit. The 64-element image misses by
4.4%.

| Resource, seed 1 | 32-element | 64-element |
|---|---|---|
| TRELLIS_COMB | 26,060 of 83,640 | 26,749 of 83,640 |
| TRELLIS_FF | 24,443 | 24,988 |
| DP16KD | 74 of 208 | 122 of 208 |
| MULT18X18D | 115 of 156 | 115 of 156 |

## Remaining paths

64-element image, seed 1: the grid FIFO's full test, six LUT levels on the
Gray pointers, gives the write enable, which then reaches the order unit's
grid-started record and the array DFT's drop logic across the device.

```
Info:   clk-to-q  0.40  0.40 Source grid_fifo.wr_gray_TRELLIS_FF_Q.Q
Info:      logic  0.18  3.02 Source grid_fifo.write_LUT4_Z_D_LUT4_Z.F
Info:    routing  1.78  6.92 Net grid_fifo.write (57,57) -> (34,69)
Info:      logic  0.18  7.10 Source order.grid_started_LUT4_Z.F
Info:      setup  0.00  8.51 Source transforms.array_dft.abort_drop_..._TRELLIS_FF_Q.CE
Info: 1.84 ns logic, 6.67 ns routing
```

32-element image, seed 4: the core reset, gated in the order unit, reaches the
reset input of the report buffer's registers after 7.3 ns of routing.

```
Info:   clk-to-q  0.40  0.40 Source bus.core_in_reset_TRELLIS_FF_Q.Q
Info:    routing  4.47  4.86 Net core_rst (101,32) -> (53,88)
Info:    routing  2.81  7.85 Net order.datapath_reset (53,88) -> (24,61)
Info:      setup  0.29  8.13 Source order.report_buffer.write_..._TRELLIS_FF_Q.LSR
```

## Next fixes, not yet made

- A registered full flag in `adp_afifo`, so that its write ready leaves a
  register, as the transform chain's own timing runs had also found.
- A local copy of the core reset in each core unit, released in step, so that
  no reset net crosses the device into a LUT.

The placement picture of this run was replaced by those of run 11
(`pnr-11-img32-seed1.png`, `pnr-11-img64-seed1.png`).
