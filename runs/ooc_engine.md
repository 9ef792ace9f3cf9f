# Engine domain out of context

The engine domain holds three pick-and-cancel engines and the four-grid pool with its crossbar. It runs on engine_clk at 92.16 MHz, and it is timed alone at 123 MHz so that it keeps a third in hand once it is placed beside the rest of the design. Every run below used the 64-element image at 48 bins and the static placer, with one core per seed:

```
syn/ooc.sh build/engine/ooc adp_engine_domain 123 SEED "NH=8 BINS=48" \
  rtl/adp_tables_pkg.sv rtl/common/adp_mult18.sv rtl/engine/*.sv \
  -v $(yosys-config --datdir)/ecp5/cells_bb.v
```

Runs 1 to 6 inferred their multipliers and so left out the wrapper and the cell library. Run 1 timed `adp_engine` alone.

## Runs

| Run | Change | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|
| 1 | first version, one engine | 129.82 | | pair-list insertion |
| 2 | first version | 119.05 | | pair-list insertion |
| 3 | insertion reads and compares in separate cycles, stop decision registered | 121.97 | 115.81 | best-power enable fanout, square multiplier routes |
| 4 | own registers at every inferred multiplier, best address and cells one cycle behind the power | 123.95 | 122.22 | factor multiplier routes, crossbar write-enable decode |
| 5 | factor product register, registered one-hot crossbar selects | 122.84 | 129.27 | stop decision into the pick register enables, pick into the kernel ROM |
| 6 | pick registers load on every decision, list flags registered, kernel ROM output registered, beam 0 factors launched at the decision | 126.18 | 118.71 | cancel multiplier routes |
| 7 | every multiplier through `adp_mult18` | 130.79 | 128.58 | odd and even position compare into the candidate mux |
| 8 | compares written as subtractions, candidate cells chosen one cycle later | 147.89 | see below | beam counter into the horizontal kernel ROM |

Frequencies are nextpnr's post-route figures in MHz.

## Causes and fixes

The first version closed 129.8 MHz as a single engine but 119.1 MHz as a domain. Its worst path read the sorted pair list (distributed RAM) at the insertion index, compared 37-bit powers and wrote the list back in one cycle, 8.40 ns with 5.88 ns of routing. The insertion now reads the entry above in one cycle and compares in the next. It has a whole pass to finish, so the slower insertion costs nothing.

Runs 3 to 6 were all limited by routing, 4.6 ns to 7.1 ns of the period, rather than by logic depth. Two kinds of path recurred. The first is a fanout from a decision flag to a wide register enable, such as the running maximum's update enable over 121 flip-flops or the stop decision over the pick registers. The fixes keep only the 37-bit best power in the one-cycle loop and let the address and cells follow a cycle later, load the pick registers on every decision whether or not the pick is taken, and register the stop test. The second is the route to and from a multiplier site. In run 6 the cancel multiplier still lost 4.96 ns on its two routes although both ends were dedicated registers:

```
Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source engine[2].core.kernel_operand[1]_TRELLIS_FF_Q_4.Q
...
Info: 3.07 ns logic, 4.96 ns routing
ERROR: Max frequency for clock 'clk': 118.71 MHz (FAIL at 123.00 MHz)
```

Run 7 moved the operand and product registers into the MULT18X18D through `adp_mult18`, which the transforms already use, so that those routes each get a whole period. The multiplier count stays at 17 an engine and the pipeline depth is unchanged. Both seeds passed:

```
Info: Max frequency for clock 'clk': 130.79 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'clk': 128.58 MHz (PASS at 123.00 MHz)
```

The worst path of run 7 is the compare of the two positions of a grid word, which yosys had turned into a chain of six LUTs, followed by the 85-bit candidate mux that it selects (7.65 ns, 6.16 ns of routing). Run 8 writes both compares as subtractions so that they use the carry chain, and selects the candidate cells one cycle later with the runner registers. Seed 1 then reached 147.9 MHz. Its worst path now runs from the step counter through the horizontal kernel index and ROM into the factor unit, which has a whole beam of 16 cycles in hand and can be registered again if it ever limits:

```
Info:   clk-to-q  0.40  0.40 Source engine[2].core.launch_beam_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:    routing  1.73  2.12 Net engine[2].core.launch_beam_LUT4_Z_D[1] (73,35) -> (89,44)
...
Info: 1.76 ns logic, 5.00 ns routing
Info: Max frequency for clock 'clk': 147.89 MHz (PASS at 123.00 MHz)
```

## Pass length

A pass issues one grid word a clock and then drains for 22 cycles, within the budget of 24. Of these, 14 bring the last word through the read and the power pipeline to the settled maximum, one registers the stop decision, and 7 more let the shared multiplier form the factors of beam 0, which must be ready 3 cycles after the first read of the next pass. In simulation with the pair list taken at once, a 16-pass report takes 33,140 cycles from the take to its last pair-list word at NH=8 (bound 33,232) and 16,756 at NH=4 (bound 16,848).

## Resources

| Resource | NH=4 | NH=8 |
|---|---|---|
| LUT4 | 8,649 | 8,691 |
| CCU2C | 1,455 | 1,497 |
| TRELLIS_DPR16X4 | 141 | 141 |
| TRELLIS_FF | 12,040 | 12,167 |
| DP16KD | 32 | 64 |
| MULT18X18D | 51 | 51 |

These are yosys `stat` figures of `adp_engine_domain` at run 7. nextpnr packed the NH=8 domain into 13,169 logic cells at run 7 and 12,960 at run 8, against the 22,500 LUTs that the architecture budgets for the engines and the pool. The kernel tables ended up in LUTs, so the domain uses no EBR beyond the 64 of the grids.

## Not checked

Seed 3 of run 7 had not finished routing after 12 minutes, with about 48,000 wires still overused, and was stopped. Seed 2 of run 8 placed at 104.8 MHz before routing and was still routing after 25 minutes with a few hundred wires overused. Seed 3 of run 8 showed the same slow start. These seeds were not followed to the end, so run 8 has one routed seed. The second full place and route in `runs/pnr-02-second.md`, made with the engine multipliers already inside `adp_mult18`, closed engine_clk at 117.73 MHz in the 32-element image and 116.90 MHz in the 64-element image.
