# Crossing check: register rule on a clean full run

Design review row X2 found STATUS bits formed in LUTs ahead of their
synchronizer. The RTL fix registers them in the link receiver, but the
crossing check then passed any path into a synchronizer whatever cells lay on
it. From commit 2770728 the check fails a row of a synchronizer, Gray pointer
or edge clock control when a path into its first flop does not come from one
fabric flip-flop through routing only, and it names the cells on the path
(interface document, section Crossing check). Commit 9ec9d0b adds the rule
that no other crossing path may share that flop.

## Real design

A full place and route of both images from a clean checkout at fda5bec, with
the same RTL as the branch of the check, was read in place, and the check of
9ec9d0b was run on its routed netlists:

```
python3 syn/check_crossings.py .../img32-48/routed-1.json .../img32-48/adp_top-1.sdf --commit fda5bec
python3 syn/check_crossings.py .../img64-48/routed-1.json .../img64-48/adp_top-1.sdf --commit fda5bec
```

```
1351 crossing paths in 42 of 42 table rows, 0 failures
1352 crossing paths in 42 of 42 table rows, 0 failures
```

Both images pass on all four seeds. In each image 29 rows, with 90 paths,
fall under the rule. Every one of those paths goes from a flip-flop, an I/O
cell or the PLL straight to its capture pin. The STATUS bits of the core and
ingress take the longest such path, 4.20 ns from ``link_rx.rx_in_reset`` in
the 32-element image and 3.94 ns in the 64-element one. The routed netlists of
full run 11 pass the rule as well, on all four seeds of both images.

## Planted faults

| Fault | Before the rule | With the rule |
|---|---|---|
| pair design, ``marker_sync`` takes ``marker & word[2]`` | 0 failures | FAIL, LUT ``marker_sync.d_LUT4_Z`` named |
| pair design, a word register also drives the LSR of ``marker_sync.meta`` | 0 failures | FAIL, enters at LSR, two paths meet |
| planted-fault row 16, ``count_sync`` takes ``engine_count[7] & engine_count[6]`` | test passes | FAIL, LUT ``count_sync.d_LUT4_Z`` named |
| real design, seed 1 of both images | 0 failures | 0 failures |

The first fault routes in ``make sta-test``, the second is an edit of the
routed pair design in ``tests/syn``, and the third is the ``sync_logic`` row of
the planted-fault table. In each fault the source registers are declared in
the row, so the rule is the only failure.

## Not checked

The rule follows the Structure column, so a row given a structure that allows
logic is not checked for it. The reset requests of ``adp_reset_sync`` are taken
to be ORs of requests, which is not checked. No simulation shows the pulse
itself.
