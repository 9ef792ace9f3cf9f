# Link receiver with the ingress close, placed alone

The receiver `adp_link_rx` was synthesized alone and placed and routed at
122.88 MHz to see the rx_clk and core_clk slack of the ingress close before a
full run. `syn/ooc.sh` cannot place it, because its DELAYG and IDDRX2F cells
must sit at constrained pins:

```
ERROR: DELAYG 'gen_lane[3].lane_delay' must be connected directly to top level input or output
```

The runs therefore read the same sources with the same yosys command as
`syn/ooc.sh` and ran nextpnr-ecp5 without `--out-of-context`, with the pins of
`syn/adp.lpf`. The receive stream and the reset inputs have no pins in that file,
so `--lpf-allow-unconstrained` was given and the placer put them on free pins.
Paths to and from those pins are not representative, and none of them limits
the figures below. This is an exploration, not a release run.

```
yosys -p "read_slang rtl/shell/adp_link_pkg.sv rtl/shell/adp_link_framer.sv rtl/shell/adp_link_rx.sv \
  rtl/shell/adp_afifo.sv rtl/shell/adp_sync.sv rtl/shell/adp_reset_sync.sv -v .../ecp5/cells_bb.v \
  --top adp_link_rx; synth_ecp5 -top adp_link_rx -nowidelut -json adp_link_rx.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --json adp_link_rx.json \
  --lpf syn/adp.lpf --lpf-allow-unconstrained --freq 122.88 --seed N
```

## Results

| Run | Sources | LUT4 | FF | Seed | core_clk MHz | rx_clk MHz |
|---|---|---|---|---|---|---|
| 0 | main at 1751893, before the close | 1,051 | 630 | 1 | 189.61 | 186.60 |
| 0 | | | | 2 | 189.18 | 179.89 |
| 1 | first close RTL (a945f16) | not recorded | not recorded | 1 | 98.72 (fail) | 150.72 |
| 2 | registered FIFO decision and copy load | 3,009 | 1,134 | 1 | 128.11 | 156.81 |
| 2 | | | | 2 | 123.29 | 147.97 |
| 3 | next and cut words in four register stages (224c680) | 2,880 | 1,346 | 1 | 167.95 | 171.41 |
| 3 | | | | 2 | 174.00 | 170.68 |
| 3 | | | | 3 | 166.92 | 162.87 |

## Causes and fixes

In run 1 the core_clk path left the elastic FIFO's block RAM (4.26 ns clock to
output), decoded the STOP kind, decided the copy and drove the load of every
copy flop:

```
Info:   clk-to-q  4.26  4.26 Source elastic.memory.0.1.DOB10
Info:    routing  0.82  5.08 Net fifo_data[64] (62,46) -> (62,45)
Info:      logic  0.18  6.77 Source copy_now_LUT4_Z.F
Info:    routing  1.24  8.00 Net copy_close_LUT4_C_Z_LUT4_B_Z[2] (54,45) -> (59,53)
```

The ingress sequence now decides on a registered copy of the FIFO valid and
STOP flags, and the copy load is a register of its own. In run 2 the worst
path ran from the copied history through the variable selection of the cut
word and its compares into `cut_sync`, eight LUT levels. The copy holds still
for the whole check, so run 3 spreads that work over four register stages and
takes the cut word of 16 bits or more from the next word. That saves 129 LUTs
and adds 212 flip-flops.

In run 3 the worst rx_clk path is the framer's own word kind logic, 6.14 ns
against 5.56 ns before the close. The framer is the same code as before with
one more term in its load enable, and the extra routing comes from the replay
instance and the copy flops placed beside it.

## Both images

`syn/synth.sh` on the close rebased onto main at e6ce1a5, and on main itself:

| Image | LUT4 before | LUT4 after | FF before | FF after | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| 32-element, 48 bins | 15,472 | 17,169 (+1,697) | 24,387 | 25,115 (+728) | 74, unchanged | 115, unchanged |
| 64-element, 48 bins | 16,111 | 17,922 (+1,811) | 25,049 | 25,777 (+728) | 122, unchanged | 115, unchanged |

The growth outside the receiver is the order unit's record of unsent result
kinds and its handling of frames through a core reset.

## Crossing check

Seed 1 of run 3 was written with `--write` and `--sdf`, and
`syn/check_crossings.py` read it with the thirteen rows of `doc/crossings.csv`
that name `link_rx`, their `link_rx.` prefix removed, since the receiver is the
top here. Every row matched paths of the netlist and every bounded row passed:

| Row | Paths | Worst ns | Bound ns |
|---|---|---|---|
| watch count | 4 | 1.16 | 8.14 |
| closing | 1 | 1.12 | 8.14 |
| registers held at the cut | 607 | 4.00 | 8.14 |
| elastic FIFO write pointer | 10 | 1.35 (skew 0.72) | 8.14 |

The check also reported 257 undeclared crossings into core_clk registers from
the pins `board_core_rst`, `core_rst` and `rx_reset_request`, because these
core_clk inputs are pins in this standalone top, and it exits with a failure
for them. No other crossing was undeclared.

## Not checked

Neither image has been placed and routed with the close, and the crossing
check has not been run on a routed image with it.
