# Transform chain out of context

The transform wrapper `adp_transforms` of the 64-element image at 48 bins was
placed and routed alone with `syn/ooc.sh` at 163 MHz, which leaves a margin over
core_clk for the routes that the full design adds. The last runs used the
committed sources and the shared multiplier wrapper:

```
syn/ooc.sh build/transforms/ooc_s1 adp_transforms 163 1 "NH=8 BINS=48" \
  rtl/adp_tables_pkg.sv rtl/transform/*.sv rtl/common/adp_mult18.sv \
  -v "$(yosys-config --datdir)/ecp5/cells_bb.v"
```

Runs 1 to 5 read `rtl/transform/*.sv` alone. Runs 2 to 5 took the multipliers
from a wrapper in the transform folder with the same MULT18X18D register
configuration as `adp_mult18`, which replaced it in run 6.

## Results

| Run | Change before the run | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz | Worst path |
|---|---|---|---|---|---|
| 1 | first version, inferred multipliers between fabric registers | 122.79 | 118.76 | | route to and from a multiplier |
| 2 | multiplier input and output registers inside MULT18X18D | 158.48 | 161.63 | | report start and abort into clears, block RAM into output mux |
| 3 | array DFT start and drop registered, block RAM output registered | 159.82 | 162.89 | | peak bit length, chained phase adders |
| 4 | bit length in two steps, next phases computed ahead | 172.44 | 157.31 | | multiplier output route into the complex adder |
| 5 | products registered in fabric after the multiplier | 149.23 | 170.04 | | delay transform handshake into clears |
| 6 | delay transform start registered, shared `adp_mult18` | 174.83 | 179.95 | 170.04 | block RAM clock to output |

All three seeds of run 6 pass at 163 MHz. Seed 3 was run for run 6 only.

## Causes and fixes

The inferred multipliers are combinational MULT18X18D cells. The placer put
their operand and product registers up to 63 columns away, so one cycle paid
two long routes around the 3.07 ns multiply. Enabling the block's own input and
output registers gave each route a whole cycle.

```
Info:      logic  3.07  6.06 Source array_dft.polarization[0].mac[1].x_q_MULT18X18D_A9_1.P13
Info:    routing  2.09  8.14 Net array_dft.polarization[0].mac[1].x_q_MULT18X18D_A9_1_P9[13] (88,58) -> (69,59)
Info: 3.46 ns logic, 4.68 ns routing
```

Several control decisions fanned out into synchronous clears across the unit.
The array DFT combined its start, the abort input and the grid ready into eight
levels, and the delay transform drove its clears from the report handshake
through a 3.2 ns route. Both now act on a registered pulse one cycle after the
decision. The grid stream holds its valid for the cycle in which a drop is
taken, so that no word can finish a report that is being dropped.

```
Info:    routing  3.22  5.05 Net rb_addr_TRELLIS_FF_Q_DI_LUT4_Z_2_C[1] (93,66) -> (66,31)
Info:                          Sink delay_transform.compute_bin_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_...
Info: 1.12 ns logic, 5.59 ns routing
```

The block RAM clock to output is 4.26 ns without the output register, so any
logic behind it misses. The output buffer of the array DFT is registered before
the output and skid multiplexer. The corner turn bit length was a 24-bit
priority encoder of nine levels and is now a registered nibble step and a
selection. The delay phase generator chained four modular adders when a delay
bin pair began. The next pair's start phases and steps are now computed during
the current pair, which lasts BINS cycles, and each step is one adder pair
and a select.

In run 4 the product of one multiplier travelled 4.36 ns to its adder in seed 2.
Products are registered in fabric before the complex adders, which costs one
cycle of latency in the lanes and in the array DFT.

The worst path of run 6 is a block RAM read through one level of the depth
multiplexer of the corner turn memory.

```
Info:   clk-to-q  4.26  4.26 Source corner_turn.memory.0.6.DOB1
Info:    routing  1.16  5.42 Net corner_turn.memory.0.6_DOB1[0] (62,70) -> (70,69)
Info: 4.44 ns logic, 1.28 ns routing
```

## Utilization

Run 6 placed 7,367 TRELLIS_COMB, 7,632 TRELLIS_FF, 144 TRELLIS_RAMW, 22 DP16KD
and 64 MULT18X18D. Each unit was also synthesized alone for the 64-element
image at 48 bins.

| Unit | LUT4 | CCU2C | FF | LUT RAM 16x4 | EBR | MULT18 |
|---|---|---|---|---|---|---|
| Delay transform with four lanes | 1,363 | 666 | 3,459 | 0 | 6 | 32 |
| Corner turn | 456 | 53 | 444 | 0 | 12 | 0 |
| Array DFT | 1,624 | 624 | 3,730 | 144 | 4 | 32 |

The other sizes were synthesized but not placed. The 32-element image takes 16
EBR, 2,911 LUT4 and 1,310 CCU2C at 48 bins, and 52 bins changes neither image
by more than ten LUT4.

## Not checked

Hold time was not examined. No size other than the 64-element image at 48
bins was placed and routed, and the unit was not timed inside the full design.
