# Full place and route runs 3 to 6: the core_clk paths

Each run synthesized both 48-bin images and placed and routed them with the
static placer, two or three seeds side by side. A run was stopped once the
routed seeds had named the next path, so some seeds have no figure. Runs 3
and 4 read the working tree of the commit named, with unit changes that were
committed minutes later.

| Run | Commit | Image, seed | core_clk MHz | engine_clk MHz |
|---|---|---|---|---|
| 3 | e954291 | 32-element, 1 | 101.26 | 123.49 |
| 3 | e954291 | 32-element, 2 | 103.12 | 122.68 |
| 4 | 45dcb0c | 32-element, 2 | 104.16 | 134.84 |
| 4 | 45dcb0c | 64-element, 2 | 110.44 | 132.05 |
| 5 | d56d7c1 | 32-element, 1 | 112.66 | 136.46 |
| 5 | d56d7c1 | 32-element, 2 | 95.55 | 122.38 |
| 6 | aca4381 | 32-element, 1 | 104.82 | 122.87 |
| 6 | aca4381 | 32-element, 3 | 99.60 | 126.21 |
| 6 | aca4381 | 64-element, 3 | 117.29 | 137.70 |

The target is 122.88 MHz for core_clk and 92.16 MHz for engine_clk. rx_clk
and bus_clk met their targets in every routed seed. engine_clk has met its
target with 20% or more to spare since run 2.

## Paths and fixes

Every worst path of these runs lies in the order unit or crosses into it. The
unit met 183 MHz out of context, but in the full device its logic sits
between the receiver on the left, the transforms, and the result assembler and
transmitter on the right, and the routes between its levels reach 3 to 5 ns.

| Run | Worst path | Fix before the next run |
|---|---|---|
| 3 | receive word, size check and close status (six levels), then a 4.7 ns route to the statistics event registers beside the bus | the close is registered beside its logic and decoded a cycle later (d56d7c1) |
| 4 | the same close status path in the 64-element image | as above |
| 5 | sequencer head through the job's last word and the retire decision into the slot state and buffer-free logic, seven levels | the retired slot is freed from a registered retire (aca4381) |
| 6 | the assembler's combinational job ready through the retire, queue head and queue count into the accept compare | the job stream passes a stage whose ready and valid both leave registers (e2fb5fc) |

Run 6, 64-element image, seed 3:

```
Info:   clk-to-q  0.40  0.40 Source order.head_ready_..._TRELLIS_FF_Q.Q
Info:      logic  0.18  4.74 Source order.job_last_LUT4_C.F
Info:    routing  1.71  7.47 Net ..._CCU2C_S1_B0[3] (76,85) -> (43,85)
Info:      setup  0.00  8.53 Source order.free_buffer_..._TRELLIS_FF_CE
Info: 1.84 ns logic, 6.69 ns routing
ERROR: Max frequency for clock '$glbnet$core_clk': 117.29 MHz (FAIL at 122.94 MHz)
```

Run 6, 32-element image, seed 1, the same family entered from the assembler:

```
Info:   clk-to-q  0.40  0.40 Source transforms.array_dft.start_..._TRELLIS_FF_Q.Q
Info:    routing  1.91  5.44 Net result.weight_gen.done_..._C[1] (70,84) -> (37,81)
Info:      logic  0.18  7.27 Source order.queue.head_TRELLIS_FF_Q_CE_LUT4_Z.F
Info:      setup  0.00  9.54 Source order.accept_..._TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 7.70 ns routing
```

Net names after synthesis follow whichever source yosys kept, so the names
along a path can belong to another unit than the logic.

The seeds spread widely: run 5 gave 112.66 MHz on one seed and 95.55 MHz on
the other with the same netlist, and stopped seeds had placed at 65 to 83 MHz
before routing. Routing four to six seeds side by side took 20 to 30 minutes a
seed, against 12 to 15 minutes for two.


