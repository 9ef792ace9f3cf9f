# Four-state reset run 1: no unknown control state in either image

Commit 79b01e5, both images at 48 bins, `make xcheck` (`tb/xcheck/run.sh 4 8`),
Icarus Verilog 13.0. The run and its checks are described in
`tb/xcheck/README.rst`.

| Image | Simulated | Snapshots | Control signals each | Unknown | Results sent |
|---|---|---|---|---|---|
| 32-element | 212.3 us | 10 | 322 | 0 | 3 of 3 |
| 64-element | 370.3 us | 10 | 322 | 0 | 3 of 3 |

The two images ran side by side in 103 s of wall time (169 s of CPU time).

```
xcheck: PASS build/xcheck/nh4.snap, 0 failures
xcheck: PASS build/xcheck/nh8.snap, 0 failures
xcheck: 103 s
```

## Tables for Icarus

Icarus 13 reads no unpacked array parameter, so the run needed the table
package first. `model/adp/gen_tables.py` now writes one function per table
with a case for every entry, and the units call it where they indexed the
arrays. The other constructs that Icarus cannot parse were rewritten without
a change of behaviour: named struct patterns, whole unpacked array
assignments, member selects on an unpacked array of structs, conditionals
assigned to an enum, an unpacked array as a function argument, and packed
array parameters. Synthesis with `syn/synth.sh` at 48 bins:

| Cell | 32-element before | after | 64-element before | after |
|---|---|---|---|---|
| LUT4 | 15,772 | 15,695 | 16,335 | 16,252 |
| TRELLIS_FF | 24,443 | 24,451 | 24,988 | 24,998 |
| CCU2C | 3,198 | 3,198 | 3,252 | 3,252 |
| DP16KD | 74 | 74 | 122 | 122 |
| TRELLIS_DPR16X4 | 444 | 444 | 444 | 444 |
| MULT18X18D | 115 | 115 | 115 | 115 |

At 52 bins LUT4 went from 15,726 to 15,719 and from 16,274 to 16,261, and
TRELLIS_FF by the same 8 and 10 cells, with DP16KD and MULT18X18D unchanged.
Every memory maps to the same cell type as before, and the four tables in
block RAM (two read ports each of the delay phasor and the ramp tables) stay
there. The first attempt filled the array DFT lane tables in a loop of
function calls inside an `initial` block, which read_slang turned into X
without a warning, so the multiplier inputs of the array DFT were constant and
LUT4 fell by 529. The tables are now filled from vector parameters, and the
multiplier inputs of every lane are checked in the netlist. The FF count rose
by 8 and 10 cells, which was not traced to a unit.

## Faults planted in a copy of the tree

| Fault | Run |
|---|---|
| `read_address <= '0` taken out of the reset of `adp_link_tx` | fails in both images, `link_tx.read_address = xxxxxxxxxx` in all ten snapshots, and 5 results counted for 3 reports |
| `state <= HEADER` taken out of the reset of `adp_result` | passed before the snapshot in the held board reset was added; fails in that snapshot since, with `result.state = xxx` and the generators' ready signals |

The second fault was missed because the state register's `case` default loads
HEADER at the first clock edge, and because Icarus missed the reset edge of
the reset synchronizers at time 0, so no domain was in reset at its first
clock edge. The bench now presets the synchronizers at 1 ps and takes a
snapshot with the board reset held.

Two more bench faults were found on the way. Forcing the bus reset
synchronizer's input reset every domain, because Icarus joins a port with the
net connected to it, so the bus reset now enters at the synchronizer's
registers. `$isunknown` of a concatenation reads 1 in Icarus 13 for known
values, so the output watch tests the reduction XOR for X instead.

## Not checked

A missing reset is seen as X only in the held board reset, because a domain
reset leaves such a register at its last, known value. Data registers and
memories are not checked, nor signals whose names fall outside the rule and
the list. No report runs to a normal result. The 52-bin images were not run.
