# Place and route with the link health unit

Two `make pnr` runs at 52 bins closed timing after the loss-of-alignment watch,
the link health unit and the 20-word counter snapshot were added.

## First run, a05d656 with the wider host region (6c4e9e2)

The shell floorplan check had first refused the host region, because the
snapshot grew from 12 to 20 words and the bus unit reached 1,542 registers on
the 1,600 sites of columns 74 to 98. The region was widened to columns 64 to
104 (`doc/floorplan.rst`).

All eight seeds then routed, but none met core_clk. The worst path on every
seed ran from the receive stream of the link receiver through the link health
unit's lost-report arithmetic into `lost_reports`:

    Source link_rx.rx_data_TRELLIS_FF_Q_54.Q
    Sink   link_health_unit.lost_reports_TRELLIS_FF_Q_31.DI     9.89 ns

The tag gap (`tag - last_tag - 1`), its compare with the frames started, the
subtraction and the 32-bit add were one cycle of four carry chains, starting
from a register across the device. engine_clk, rx_clk and bus_clk were met.

## Fix, b192484

The stream events are registered at the input of the unit, the gap and the
frames started are registered at the header, and the lost count one cycle
later, so no carry chain feeds another in one cycle. The register document
gives the new count latency (one cycle for a stream word, three for the lost
reports of a header).

## Second run, b192484

| Image | Seed | core_clk before | core_clk after | engine_clk after | nextpnr s |
|---|---|---|---|---|---|
| img32 | 1 | 103.43 | 149.03 | 124.18 | 932 |
| img32 | 2 | 108.74 | 145.75 | 128.75 | 972 |
| img32 | 3 | 101.07 | 144.40 | 117.45 | 1,038 |
| img32 | 4 | 102.40 | 149.50 | 126.15 | 829 |
| img64 | 1 | 112.74 | 144.65 | 129.57 | 1,042 |
| img64 | 2 | 113.44 | 151.98 | 123.70 | 984 |
| img64 | 3 | 108.14 | 142.51 | 122.28 | 1,390 |
| img64 | 4 | 107.90 | 137.42 | 132.49 | 1,465 |

Frequencies are in MHz against targets of 122.94 (core_clk) and 92.17
(engine_clk). Every seed met every clock and hold, within half the 4,500 s
limit, and the shell netlists of both images were the same (80a6c8c61a86a62f).
The crossing check found 1,633 and 1,634 paths in 46 of 46 table rows, with no
failure. On seed 1 of the 32-element image the 640 snapshot paths took at most
5.46 ns against 16.3, the declaration 1.54 ns and the lane offsets 1.85 ns
against 8.14.

## 48 bins, b192484

`make pnr BINS=48` on the same RTL also met every clock and hold on all eight
seeds, within 963 to 1,338 s, with the same shell netlist hash and 1,633 and
1,634 crossing paths in 46 of 46 rows, none failing.

| Image | core_clk MHz over four seeds | engine_clk MHz over four seeds |
|---|---|---|
| img32 | 146.93 to 150.31 | 109.67 to 128.07 |
| img64 | 139.63 to 148.30 | 117.90 to 126.36 |

The crossing reports name the commit checked out when each check ran (d2f2f96
and db4165d), whose RTL is that of b192484 for these netlists. The first run's
figures are nextpnr's final report per seed, and its logs are not kept. The
later per-lane watch windows (4a13d43) change the link receiver, so the
release run places and routes again.
