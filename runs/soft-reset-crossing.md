# Soft resets read as data

Until commit bb8decc the `core_soft_reset` bit of CONTROL, a bus_clk register,
was ORed into the asynchronous set of `core_reset_sync`. core_rst therefore
rose at a point of the core_clk cycle that only routing and the PLL's lock
phase fixed. The ingress sequence in `adp_link_rx`, which only board_core_rst
clears, reads core_rst as data through several LUTs into `ingress`,
`closing`, `eclk_stop`, `divider_reset` and `step`, and the order unit
registers it as `core_in_reset`. A core_clk edge between two arrivals could
split these registers, for example leaving `ingress` in CLOSE with `closing`
low, a state that a running sender never ends. `engine_soft_reset` entered
engine_clk the same way. The crossing table excused both bits as
`adp_reset_sync` rows, and the check stopped at the synchronizer's flops, so
no run showed the paths behind them.

## Fix

Commit 7448d9f passes both bits through an `adp_sync` into their domain's
clock (`core_request_sync`, `engine_request_sync`) and feeds the result into
the flops of the reset synchronizer as a level, so core_rst and engine_rst rise
on the fourth core_clk or engine_clk edge after the write. The board reset
still asserts every domain reset asynchronously.

`syn/check_crossings.py` now follows a reset that another clock or a pin
asserts through the asynchronous set or reset of a flop, on through every flop
that carries it (a flop whose output drives an asynchronous set or reset), and
takes every other pin that the reset reaches as a crossing from the asserting
register, unless the same source clears that pin's register asynchronously.
Such a crossing needs a row of the structure `domain reset into adp_sync` or
`synchronous reset held for two edges`.

## Before and after

The new check on designs routed from the RTL of bb8decc, with the crossing
table of bb8decc:

| Design | Check of bb8decc | New check |
|---|---|---|
| 32-element image, 52 bins, seed 1 | 1,633 paths in 46 rows, 0 failures | 1,658 paths in 46 rows, 21 failures |
| shell-only test design (`make sta-test`) | 796 paths in 35 rows, 0 failures | 820 paths in 35 rows, 20 failures |

The 21 failures of the image are undeclared crossings. Twelve come from the
two soft reset bits:

```
ERROR undeclared crossing bus_clk to core_clk: bus.core_soft_reset to link_rx.ingress, 3 paths, first into link_rx.ingress_TRELLIS_FF_Q/DI through the reset from clocks.core_rst_TRELLIS_FF_Q
ERROR undeclared crossing bus_clk to core_clk: bus.core_soft_reset to link_rx.closing, 1 paths, first into link_rx.closing_TRELLIS_FF_Q/CE through the reset from clocks.core_rst_TRELLIS_FF_Q
ERROR undeclared crossing bus_clk to core_clk: bus.core_soft_reset to order.core_in_reset, 1 paths, first into order.core_in_reset_TRELLIS_FF_Q/M through the reset from clocks.core_rst_TRELLIS_FF_Q
ERROR undeclared crossing bus_clk to bus_clk: bus.engine_soft_reset to bus.status_sync.meta, 1 paths, first into bus.status_sync.meta_TRELLIS_FF_Q_4/M through the reset from clocks.engine_rst_TRELLIS_FF_Q
```

The others are `eclk_stop`, `divider_reset`, `ingress_hold`, `merged_start`,
`realign_start` and two more link receiver registers, and the STATUS
synchronizer of `core_in_reset`. In this image no register of engine_clk
reads engine_rst as data, because every engine unit takes its reset from its
own `adp_reset_copy`.

The other nine come from `rst_n`, the PLL lock and the transmit gearing
start. They reach the STATUS synchronizers of `core_in_reset` and
`engine_in_reset` through the domain resets, and the synchronous reset of the
two snapshot event registers (`errors_changed`, `realign_changed`) through
board_core_rst. These stay after the fix, because the board reset is
asynchronous by nature, and two rows now name them. A STATUS synchronizer
takes its input at any time, and board_core_rst holds its synchronous reset
for at least two core_clk edges after the source is gone.

After the fix the shell-only design passes with 805 paths in 37 rows. Both
images of release 2.3 (7448d9f) pass on all four seeds at both widths, with
1,642 and 1,643 paths in 48 rows. The soft reset rows take one path each, at
most 1.23 ns against 8.14 ns into `core_request_sync` and 0.94 ns against
10.85 ns into `engine_request_sync` (`runs/release-2.3.md`).
`make syn-test` routes a copy of the crossing check case in which an a_clk
register asserts one b_clk reset directly and another through `adp_sync`,
each read by a register without a reset. The check fails the first alone.

## Not covered

No simulation shows the split registers, because the RTL and netlist runs
have no delays. nextpnr-ecp5 times a path into an asynchronous clear only to
the clear pin, and has no arc from that pin to the flop's output, so a path
that leaves a register cleared by a domain reset and enters a register
without one is not bounded after the clear. The check follows a reset only
through flops that drive another asynchronous set or reset, so it does not
list such paths (for example `running` and `acknowledge` of the counter
snapshot into `captured` and the snapshot enable).
