import json
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "syn"))
import floorplan  # noqa: E402
import floorplan_check  # noqa: E402


class Net:
    def __init__(self):
        self.driver = SimpleNamespace(cell=None)
        self.users = []


class Cell:
    def __init__(self, name, cell_type="TRELLIS_COMB", bel=None, mode=None):
        self.name, self.type, self.bel = name, cell_type, bel
        self.ports = []
        self.attrs = {}
        self.params = {"MODE": mode} if mode else {}

    def setAttr(self, name, value):
        self.attrs[name] = value


def feed(driver, register):
    net = Net()
    net.driver.cell = driver
    net.users.append(SimpleNamespace(cell=register, port="DI"))
    driver.ports.append(("F", SimpleNamespace(net=net)))
    register.ports.append(("DI", SimpleNamespace(net=net)))


def carry(driver, user):
    net = Net()
    net.driver.cell = driver
    net.users.append(SimpleNamespace(cell=user, port="FCI"))
    driver.ports.append(("FCO", SimpleNamespace(net=net)))
    user.ports.append(("FCI", SimpleNamespace(net=net)))


class Context:
    top_module = "adp_top"

    def __init__(self, cells, units=floorplan.SHELL_UNITS):
        self.cell_list = cells
        self.hierarchy = [("adp_top", None)] + [(f"adp_top/{unit}", None) for unit in units]
        self.regions, self.constrained, self.bels = {}, {}, {}

    @property
    def cells(self):
        return [(cell.name, cell) for cell in self.cell_list]

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def addBelToRegion(self, region, bel):
        x0, y0, x1, y1 = self.regions[region]
        assert (x0, y0, x1, y1) == (1, 1, 0, 0), "bels go only into regions created empty"
        self.bels.setdefault(region, set()).add(bel)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region

    # one logic tile per location, one multiplier site per column of row 58
    def getBels(self):
        bels = [(kind, x, y) for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW") for x in range(2, 125)
                for y in (2, 5, 45, 50, 60)]
        bels += [(kind, x, 55) for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW") for x in range(36, 80)]
        bels += [("DP16KD", x, 46) for x in (4, 10, 120)]
        return bels + [("MULT18X18D", x, 58) for x in (4, 5, 8)]

    def getBelType(self, bel):
        return bel[0]

    def getBelLocation(self, bel):
        return SimpleNamespace(x=bel[1], y=bel[2])


def shell_design():
    chain = Cell("$nextpnr_CCU2C_7$CCU2_COMB0")
    member = Cell("link_tx.count_CCU2C_S0$CCU2_COMB1")
    carry(member, chain)
    return [Cell("link_rx.word_TRELLIS_FF_Q", "TRELLIS_FF"), Cell("link_rx.elastic.memory", "DP16KD"),
            Cell("link_rx.rx_eclk_CLKDIVF", "CLKDIVF"), member, chain, Cell("bus.host.state_LUT4_Z"),
            Cell("clocks.core_reset_sync.meta_TRELLIS_FF_Q", "TRELLIS_FF"),
            Cell("qspi_io[0]$tr_io$invert_T"), Cell("order.queue_LUT4_Z"),
            Cell("engines.engine[0].core.cancel[0].multiplier.mult", "MULT18X18D")]


def test_shell_cells_follow_their_instance(monkeypatch):
    monkeypatch.setenv("FLOORPLAN_CORE", "engine_multipliers")
    ctx = Context(shell_design())
    floorplan.constrain(ctx)

    assert ctx.constrained == {
        "link_rx.word_TRELLIS_FF_Q": "ingress", "link_rx.elastic.memory": "ingress",
        "link_tx.count_CCU2C_S0$CCU2_COMB1": "egress", "$nextpnr_CCU2C_7$CCU2_COMB0": "egress",
        "bus.host.state_LUT4_Z": "host", "clocks.core_reset_sync.meta_TRELLIS_FF_Q": "host",
        "qspi_io[0]$tr_io$invert_T": "host", "order.queue_LUT4_Z": "core",
        "engines.engine[0].core.cancel[0].multiplier.mult": "engine_multipliers"}
    assert ctx.regions["ingress"] == floorplan.SHELL_REGIONS["ingress"][0]
    assert ctx.bels["engine_multipliers"] == {("MULT18X18D", x, 58) for x in (4, 5, 8)}
    assert ("TRELLIS_COMB", 10, 50) not in ctx.bels["core"] and ("TRELLIS_COMB", 32, 50) in ctx.bels["core"]


def test_flat_netlist_fails():
    ctx = Context(shell_design(), units=())
    with pytest.raises(floorplan.FloorplanError, match="not kept as separate modules"):
        floorplan.constrain(ctx)


def test_empty_region_fails(monkeypatch):
    monkeypatch.setenv("FLOORPLAN_CORE", "grid_pool")
    with pytest.raises(floorplan.FloorplanError, match="regions without cells: grid_pool"):
        floorplan.constrain(Context(shell_design()))


def test_unknown_core_region_fails(monkeypatch):
    monkeypatch.setenv("FLOORPLAN_CORE", "engines")
    with pytest.raises(floorplan.FloorplanError, match="no core region engines"):
        floorplan.constrain(Context(shell_design()))


def test_lost_carry_cell_fails(monkeypatch):
    monkeypatch.setenv("FLOORPLAN_CORE", "none")
    cells = shell_design() + [Cell("$nextpnr_CCU2C_9$CCU2_COMB1")]
    with pytest.raises(floorplan.FloorplanError, match="carry cells belong to no unit"):
        floorplan.constrain(Context(cells))


def placed(inside_ingress, order_x=32):
    cells = [Cell("link_rx.word_TRELLIS_FF_Q", "TRELLIS_COMB", ("TRELLIS_COMB", 10, 50 if inside_ingress else 60)),
             Cell("link_tx.push_LUT4_Z", "TRELLIS_COMB", ("TRELLIS_COMB", 122, 50)),
             Cell("bus.host.state_LUT4_Z", "TRELLIS_COMB", ("TRELLIS_COMB", 80, 5)),
             Cell("link_rx.rx_eclk_CLKDIVF", "CLKDIVF", ("CLKDIVF", 0, 46)),
             Cell("order.queue_LUT4_Z", "TRELLIS_COMB", ("TRELLIS_COMB", order_x, 45)),
             Cell("engines.engine[0].core.power[0].multiplier.mult", "MULT18X18D", ("MULT18X18D", 5, 58))]
    return Context(cells)


def test_report_of_a_legal_placement(monkeypatch, tmp_path):
    monkeypatch.setenv("FLOORPLAN_CORE", "engine_multipliers")
    report_path = tmp_path / "floorplan.json"
    floorplan_check.check(placed(True), report_path)

    report = json.loads(report_path.read_text())
    assert report["violations"] == []
    assert report["regions"]["ingress"]["use"]["TRELLIS_COMB"] == {"own": 1, "other": 0, "capacity": 60}
    assert report["regions"]["engine_multipliers"]["use"]["MULT18X18D"] == {"own": 1, "other": 0, "capacity": 3}
    assert report["engine_multiplier_rows"] == {"58": 1}
    assert report["fixed_sites"][0]["cell"] == "link_rx.rx_eclk_CLKDIVF"
    assert report["tiles"]["order"] == [[32, 45, 1]]


def test_shell_cell_outside_its_region_fails(monkeypatch, tmp_path):
    monkeypatch.setenv("FLOORPLAN_CORE", "none")
    report_path = tmp_path / "floorplan.json"
    with pytest.raises(floorplan.FloorplanError, match="outside region ingress"):
        floorplan_check.check(placed(False), report_path)
    assert json.loads(report_path.read_text())["violations"] == [
        "link_rx.word_TRELLIS_FF_Q lies at (10, 60), outside region ingress"]


def test_core_cell_inside_a_shell_region_fails(monkeypatch, tmp_path):
    monkeypatch.setenv("FLOORPLAN_CORE", "none")
    with pytest.raises(floorplan.FloorplanError, match="inside shell region ingress"):
        floorplan_check.check(placed(True, order_x=10), tmp_path / "floorplan.json")



def test_lut_and_register_pair_across_regions_fails(monkeypatch):
    monkeypatch.setenv("FLOORPLAN_CORE", "none")
    cells = shell_design()
    lut, register = Cell("link_rx.rx_alive_LUT4_Z"), Cell("bus.status_sync.meta_TRELLIS_FF_Q_2", "TRELLIS_FF")
    feed(lut, register)
    with pytest.raises(floorplan.FloorplanError, match="pairs span two regions, e.g. link_rx.rx_alive_LUT4_Z"):
        floorplan.constrain(Context(cells + [lut, register]))


def test_pin_without_region_fails(monkeypatch):
    monkeypatch.setenv("FLOORPLAN_CORE", "none")
    cells = shell_design() + [Cell("rst_n$tr_io", "TRELLIS_IO"), Cell("spare_p$tr_io", "TRELLIS_IO")]
    with pytest.raises(floorplan.FloorplanError, match=r"pins without a shell region: spare_p\$tr_io$"):
        floorplan.constrain(Context(cells))


def test_constant_driver_pairs_with_no_region(monkeypatch):
    monkeypatch.setenv("FLOORPLAN_CORE", "none")
    ground, register = Cell("$PACKER_GND"), Cell("link_rx.unseen_held[3]_TRELLIS_FF_Q_1", "TRELLIS_FF")
    feed(ground, register)
    ctx = Context(shell_design() + [ground, register])
    floorplan.constrain(ctx)
    assert ctx.constrained["$PACKER_GND"] == "core" and ctx.constrained[register.name] == "ingress"


def lut_ram(name):
    return [Cell(f"{name}$RAMW_SLICE", "TRELLIS_RAMW"), Cell(f"{name}$DPRAM_COMB0", mode="DPRAM"),
            Cell(f"{name}$RAMW_BLOCK0", mode="RAMW_BLOCK")]


def order_design(memories=1):
    cells = shell_design() + [Cell("transforms.delay_transform.lane[0].product.mult", "MULT18X18D"),
                              Cell("order.queue.head_TRELLIS_FF_Q", "TRELLIS_FF"),
                              Cell("engines.pool.bank_wr_data[3]_TRELLIS_FF_Q_DI_LUT4_Z")]
    for index in range(memories):
        cells += lut_ram(f"order.queue.entries.0.{index}")
    return cells + lut_ram("list_fifo.memory.0.0")


def test_order_lut_ram_has_tiles_of_its_own(monkeypatch):
    monkeypatch.delenv("FLOORPLAN_CORE", raising=False)
    ctx = Context(order_design())
    floorplan.constrain(ctx)

    for suffix in ("$RAMW_SLICE", "$DPRAM_COMB0", "$RAMW_BLOCK0"):
        assert ctx.constrained["order.queue.entries.0.0" + suffix] == "order_lut_ram"
        assert ctx.constrained["list_fifo.memory.0.0" + suffix] == "core_lut_ram"
    assert ctx.constrained["order.queue.head_TRELLIS_FF_Q"] == "order"
    assert ctx.constrained["engines.pool.bank_wr_data[3]_TRELLIS_FF_Q_DI_LUT4_Z"] == "core"

    # other cells may not take a bel of the lut ram tiles, or the lut ram can find no tile
    block = {bel for bel in ctx.getBels() if bel[0] in floorplan.LOGIC and 40 <= bel[1] <= 75 and 54 <= bel[2] <= 57}
    assert block and ctx.bels["order_lut_ram"] == block
    assert not block & ctx.bels["core"] and not block & ctx.bels["order"]
    assert ("TRELLIS_COMB", 58, 50) in ctx.bels["order"] and ("TRELLIS_COMB", 76, 55) in ctx.bels["core"]


def test_lut_ram_beyond_its_tiles_fails(monkeypatch):
    monkeypatch.delenv("FLOORPLAN_CORE", raising=False)
    with pytest.raises(floorplan.FloorplanError, match="lut ram regions too small: order_lut_ram 37 of 36"):
        floorplan.constrain(Context(order_design(memories=37)))


def lattice_tiles():
    tiles = {(x, 5) for x in range(2, 125, 2) if not 64 <= x <= 104}
    return tiles | {(x, 45) for x in range(32, 120, 2) if not 40 <= x <= 75}


def test_core_lut_ram_takes_its_lattice(monkeypatch):
    monkeypatch.delenv("FLOORPLAN_CORE", raising=False)
    ctx = Context(order_design())
    floorplan.constrain(ctx)

    # every other tile of rows 5 and 45 outside the shell and the order rectangle, and no other bel
    lattice = {bel for bel in ctx.getBels() if bel[0] in floorplan.LOGIC and (bel[1], bel[2]) in lattice_tiles()}
    assert len(lattice_tiles()) == 67 and ctx.bels["core_lut_ram"] == lattice
    assert not lattice & ctx.bels["core"] and not lattice & ctx.bels["order"]
    assert ("TRELLIS_COMB", 3, 5) in ctx.bels["core"] and ("TRELLIS_COMB", 4, 2) in ctx.bels["core"]
    assert ("TRELLIS_COMB", 76, 5) not in ctx.bels["core_lut_ram"]


def test_core_lut_ram_beyond_its_lattice_fails(monkeypatch):
    monkeypatch.delenv("FLOORPLAN_CORE", raising=False)
    cells = order_design()
    for index in range(67):
        cells += lut_ram(f"engines.engine[0].core.delay.{index}")
    with pytest.raises(floorplan.FloorplanError, match="lut ram regions too small: core_lut_ram 68 of 67"):
        floorplan.constrain(Context(cells))
