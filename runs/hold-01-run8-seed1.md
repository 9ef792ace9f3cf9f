# Routed timing check of full run 8, seed 1: hold met on every clock in both images

The check of `syn/sta` at commit bf3594a read the routed netlists and SDF
files of seed 1 of full place and route run 8 (commit 0281916, both 48-bin
images), kept in `build/exp/r1`:

    syn/sta/hold.sh build/exp/r1/img32-1-routed.json \
      build/exp/r1/img32-1.sdf build/r1/img32-1-hold
    syn/sta/hold.sh build/exp/r1/img64-1-routed.json \
      build/exp/r1/img64-1.sdf build/r1/img64-1-hold
    python3 syn/sta/links.py 32-element=build/r1/img32-1-hold 64-element=build/r1/img64-1-hold

The 32-element run was repeated through `syn/pnr.sh` at d0136a9, with the RTL
of 0281916. Its Fmax figures equal run 8's (core_clk 124.46 MHz), and its SDF
and routed netlist are byte for byte those of the folder above. The same
repeat of the 64-element run stops with nextpnr's error on core_clk
(117.58 MHz) before any SDF is written. Its routed netlist is byte for byte the
one in the folder, whose SDF was therefore taken. Each check takes about a
minute.

## Hold

| Clock | 32-element, ns | 64-element, ns | Worst endpoint, 32-element |
|---|---|---|---|
| ref_clk | 0.361 | 0.403 | `clocks.lock_sync.stable` |
| core_clk | 0.317 | 0.317 | `transforms.corner_turn.memory.0.0/ADB3` |
| engine_clk | 0.359 | 0.359 | `engines.engine[0].core.best_address` |
| bus_clk | 0.361 | 0.361 | `bus.acknowledge_sync.stable` |
| rx_clk | 0.361 | 0.359 | `link_rx.elastic.rd_gray_at_wr` |
| tx_eclk, divided clock at the gearing | 0.150 | 0.150 | `tx_clk_p$tr_io$IOL/CLK` |
| rx_eclk, divided clock at the gearing | 0.150 | 0.150 | `rx_lane_p[0]$tr_io$IOL/CLK` |

Every worst path is a register feeding the next one directly, with no clock
skew, because nextpnr's model gives the clock networks no delay. The worst
hold slack of a clock is therefore also the skew that it tolerates. The
0.150 ns at the gearing cells is nextpnr's fixed hop from CLKDIVF to its
DCCA, and the setup side of the same check leaves 3.919 ns for the divider's
own delay, which no model gives.

```
   0.329    0.479 ^ bus.acknowledge_sync.meta_TRELLIS_FF_Q/Q (TRELLIS_FF)
   0.263    0.742 ^ bus.acknowledge_sync.stable_TRELLIS_FF_Q/M (TRELLIS_FF)
   0.231    0.381   library hold time
            0.361   slack (MET)
```

## First attempt

The first check of the 32-element run failed before timing. Its library had
given every block RAM both CLKA to DOA and CLKB to DOA, because nextpnr clocks
DOA from CLKB in 36-bit mode and from CLKA otherwise, and the check reported
1,260 arcs between connected pins that the SDF did not time. A library cell
for each clocking fixed it (bf3594a).

```
ERROR SDF instance result.buffer.banks[4].storage.0.1: no delay for CLKA to DOA10
prepare: 1260 mismatches between build/syn/img32-48/routed-1.json and build/syn/img32-48/adp_top-1.sdf
```

The netlist also carries block RAMs whose unused port A has an inverted clock
multiplexer, which the check had refused as an unknown configuration. It now
looks at a multiplexer only where its clock is connected (79bb7b1).

## Planted faults on the full netlist

Two copies of the 32-element SDF were changed by one line each and checked
against the same routed netlist. Both fail, as they must.

| Change | Result |
|---|---|
| 0.6 ns on `$gbuf$core_clk` to `transforms.corner_turn.memory.0.0/CLKB` | core_clk -0.283 ns at `ADB3`, FAIL |
| 0.3 ns on the edge clock of `tx_lane_p[0]`'s gearing cell | gearing check -0.150 ns, tx_eclk FAIL |

```
| core_clk | -0.283 | core_clk | transforms.corner_turn.memory.0.0/ADB3 |
ERROR clock core_clk misses hold by 0.283 ns at transforms.corner_turn.memory.0.0/ADB3
hold: FAIL
```

## Link figures

| Worst setup path | 32-element delay, slack | 64-element delay, slack | Difference |
|---|---|---|---|
| ingress gearing | 2.205, 5.933 | 2.152, 5.986 | 0.053 |
| elastic FIFO, into or out of its cells | 5.548, 2.303 | 5.825, 2.313 | 0.277 |
| elastic FIFO crossing, against 8.138 ns | 1.164, 6.974 | 1.427, 6.711 | 0.263 |
| egress gearing | 2.920, 5.118 | 3.393, 4.645 | 0.473 |

RXDATA reaches its first register after 0.906 to 1.705 ns of routing in the
32-element image and 1.046 to 1.652 ns in the 64-element one. The last
registers reach TXDATA after 0.957 to 2.525 ns and 0.979 to 2.998 ns. The
clock paths are the same in both images, because they are nextpnr's fixed
hops. The interface document carries these figures under Routed figures.

## Not checked

Seeds 2 to 4 were not checked. The 64-element image has no SDF from
`syn/pnr.sh` while it misses core_clk, so its hold figures stay missing in
`make pnr` until it meets timing. The clock networks, CLKDIVF, ECLKSYNCB, the
pad buffers and the DELAYG taps have no delay in the model, and paths between
asynchronous clocks are not timed.
