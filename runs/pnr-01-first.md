# First full place and route

Both images at 48 bins were synthesized (`syn/synth.sh`) and placed and routed
once (`syn/pnr.sh`, seed 1, static placer) on commit 7c362ab, with the engine
and transform units as they stood in the working tree at that time. Both runs
routed. Neither met core_clk or engine_clk.

| Clock | Target MHz | 32-element | 64-element |
|---|---|---|---|
| core_clk | 122.88 | 79.70 FAIL | 86.32 FAIL |
| engine_clk | 92.16 | 76.54 FAIL | 92.05 FAIL |
| rx_clk | 122.88 | 144.07 | 144.57 |
| bus_clk | 61.44 | 150.01 | 154.85 |

| Resource | 32-element | 64-element |
|---|---|---|
| LUT4 (synthesis) | 15,995 | 16,521 |
| CCU2C (synthesis) | 2,895 | 2,943 |
| TRELLIS_FF | 22,299 | 22,597 |
| DP16KD | 75 of 208 | 121 of 208 |
| MULT18X18D | 115 of 156 | 115 of 156 |

Run time was 15.5 and 12.6 minutes, 1.2 GB.

## Causes

core_clk: in both images the worst path is inside the order unit, from the
registered receive word through the accept decision and the receive-valid
logic into the carry chain of a statistics counter, ten levels and a 4 ns
route across the device.

```
Info:   clk-to-q  0.40  0.40 Source order.word_data_TRELLIS_FF_Q_29.Q
Info:      logic  0.18  5.87 Source order.view_counts_lost_..._LUT4_Z.F
Info:    routing  4.05  9.92 Net order.view_counts_lost_..._CCU2C_A0_CIN (45,71) -> (86,39)
Info:                          Sink order.lost_TRELLIS_FF_Q.DI
Info: 3.20 ns logic, 8.39 ns routing
```

engine_clk: the multipliers are combinational MULT18X18D cells, and the placer
put them up to 85 columns away from the registers that feed and take them, so
each path pays two long routes around 3 ns of multiply.

```
Info:   clk-to-q  0.40  0.40 Source engines.engine[2].core.updated_TRELLIS_FF_Q_29.Q
Info:    routing  4.77  5.17 Net engines.engine[2].core.updated[66] (51,61) -> (9,10)
Info:      logic  3.07  8.23 Source engines.engine[2].core.square[1]_..._MULT18X18D_P9.P2
Info:    routing  4.83 13.06 Net engines.engine[2].core.square[1]_..._DI[2] (9,10) -> (54,63)
Info: 3.46 ns logic, 9.60 ns routing
```

## Fixes that followed

- The order unit registers its decoded receive events before the counters and
  the accept logic, and pipelines the counter increments.
- `rtl/common/adp_mult18.sv` wraps MULT18X18D with its input and output
  registers enabled, so each long route to a multiplier site gets a full
  period. Eight of them reached 297 MHz out of context. The engine and the
  transforms took it up before the second run.

