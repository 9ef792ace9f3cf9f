# Full place and route run 7: the 32-element image closes

Commit e2fb5fc, both 48-bin images, seeds 1 to 4 side by side, static placer.
Seeds 1 and 2 of the 32-element image and 1 to 3 of the 64-element image were
stopped before routing ended, to start run 8 sooner, so they have no figures.
`syn/pnr_summary.py` reports them as failures.

| Image, seed | core_clk | engine_clk | rx_clk | bus_clk |
|---|---|---|---|---|
| 32-element, 3 | 107.52 FAIL | 122.52 | 165.54 | 158.98 |
| 32-element, 4 | 124.27 | 118.51 | 166.25 | 149.19 |
| 64-element, 4 | 100.33 FAIL | 133.94 | 178.35 | 130.84 |

Targets in MHz, as nextpnr derives them from the pin constraints: core_clk
122.94, engine_clk 92.17, rx_clk 122.94, bus_clk 61.44. Seed 4 of the
32-element image meets every clock that nextpnr times. Seed 4 of the
64-element image uses 26,670 of 83,640 TRELLIS_COMB, 24,854 TRELLIS_FF, 122 of
208 DP16KD and 115 of 156 MULT18X18D, and the 32-element image 25,984, 24,309,
74 and 115.

nextpnr times neither the gearing cells on the edge clocks nor hold, so those
are not covered by these figures.

## Cause of the remaining misses

Both failing seeds have the same worst path: from the result buffer's output
registers through the transmitter's push into its egress FIFO count, with 3 to
3.8 ns routes from the result buffer on the left of the device to the
transmitter beside bank 3 on the right.

```
Info:   clk-to-q  0.40  0.40 Source link_tx.advance_..._TRELLIS_FF_Q.Q
Info:    routing  3.02  3.41 Net link_tx.advance_..._A_Z[0] (45,63) -> (113,69)
Info:      logic  0.18  4.57 Source link_tx.push_LUT4_Z.F
Info:    routing  2.06  6.64 Net link_tx.advance_..._D[1] (113,74) -> (109,47)
Info:      setup  0.00  9.97 Source link_tx.advance_..._CCU2C_S1_3_A1_LUT4_Z_D_TR...
Info: 1.84 ns logic, 8.13 ns routing
```

## Fix that followed

The result stream passes a registered stage (`adp_skid`) between the result
buffer and the transmitter, as the job stream already does since e2fb5fc.


