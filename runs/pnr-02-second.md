# Second full place and route

Both images at 48 bins, seed 1, static placer, synthesized from the working
tree of commit 50057e6 with the engine as it stood uncommitted at that time:
the engine and transforms with their multipliers registered inside the
MULT18X18D (`adp_mult18`), and the order unit after its first timing pass.

| Clock | Target MHz | 32-element | 64-element |
|---|---|---|---|
| core_clk | 122.88 | 80.30 FAIL | 110.60 FAIL |
| engine_clk | 92.16 | 117.73 | 116.90 |
| rx_clk | 122.88 | 151.40 | 147.54 |
| bus_clk | 61.44 | 152.16 | 141.48 |

| Resource | 32-element | 64-element |
|---|---|---|
| TRELLIS_COMB | 26,048 of 83,640 | 26,784 of 83,640 |
| TRELLIS_FF | 23,864 | 24,263 |
| DP16KD | 74 of 208 | 122 of 208 |
| MULT18X18D | 115 of 156 | 115 of 156 |

The routes took 23.5 and 15 minutes. engine_clk now closes with 27% to spare
in both images, so registering the multipliers in their blocks removed the
first run's cause.

## Causes of the core_clk misses

64-element image: nine LUT levels of the delay transform's load control, from
the load counters through the report buffer read enable to the lane buffer
bank enable, with 7.2 ns of routing.

```
Info:   clk-to-q  0.40  0.40 Source transforms.delay_transform.load_pair_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.78 Source transforms.delay_transform.load_issue_LUT4_Z.F
Info:    routing  1.14  5.92 Net rb_read (20,41) -> (22,56)
Info:    routing  1.67  7.77 Net transforms.delay_transform.rb_addr_TRELLIS_FF_Q_CE[1] (22,56) -> (22,24)
Info:      setup  0.00  9.04 Source transforms.delay_transform.load_bank_TRELLIS_FF_Q.CE
Info: 1.84 ns logic, 7.21 ns routing
```

32-element image: the core reset net is used as data by the order unit's
bookkeeping, and three LUTs spread across the device follow it.

```
Info:   clk-to-q  0.40  0.40 Source bus.core_in_reset_TRELLIS_FF_Q.Q
Info:    routing  3.64  4.03 Net core_rst (99,24) -> (84,84)
Info:    routing  3.02  8.41 Net order.head_ready_..._LUT4_D_Z[1] (84,84) -> (27,76)
Info:    routing  3.56 12.16 Net order.counted_normal_..._LUT4_Z_C[1] (27,76) -> (70,45)
Info:      setup  0.00 12.45 Source order.view_counts_lost_..._TRELLIS_FF_DI.DI
Info: 1.29 ns logic, 11.16 ns routing
```

## Fixes that followed

- The delay transform's read and lane enables come from registers computed a
  cycle ahead.
- The order unit takes a local registered copy of its reset for its
  bookkeeping and registers the statistics events before the counters.
