"""Writes the routed netlist, a Liberty library and the database figures for OpenSTA.

usage: prepare.py ROUTED_JSON SDF OUTDIR

The library declares the pins and timing arcs of every packed cell type with zero
delays, and read_sdf puts the routed figures in their place. The run fails on
anything in the two inputs that this script cannot account for.
"""
import json
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


# clock pins of the packed cell types that the check knows, and the parameters a cell
# must have for the library's arcs to describe it. a clock multiplexer is checked only
# when its clock pin is connected.
KNOWN = {
    "TRELLIS_COMB": {"clocks": ["WCK"],
                     "params": {"MODE": {None, "LOGIC", "CCU2", "DPRAM", "RAMW_BLOCK"}, "WCKMUX": {None, "WCK"}}},
    "TRELLIS_RAMW": {"clocks": [], "params": {}},
    "TRELLIS_FF": {"clocks": ["CLK"], "params": {"CLKMUX": {"CLK"}}},
    "DP16KD": {"clocks": ["CLKA", "CLKB"], "params": {"CLKAMUX": {None, "CLKA"}, "CLKBMUX": {None, "CLKB"}}},
    "MULT18X18D": {"clocks": ["CLK0", "CLK1", "CLK2", "CLK3"], "params": {}},
    "IOLOGIC": {"clocks": ["CLK", "ECLK"],
                "params": {"MODE": {"IDDRXN", "ODDRXN"}, "CLKIMUX": {"CLK"}, "CLKOMUX": {"CLK"}}},
    "TRELLIS_IO": {"clocks": [], "params": {}},
    "DCCA": {"clocks": [], "params": {}},
    "ECLKSYNCB": {"clocks": [], "params": {}},
    "TRELLIS_ECLKBUF": {"clocks": [], "params": {}},
    "CLKDIVF": {"clocks": [], "params": {"DIV": {"2.0"}}},
    "EHXPLLL": {"clocks": [], "params": {}},
}
CLOCK_MUX = {"CLKMUX": "CLK", "WCKMUX": "WCK", "CLKAMUX": "CLKA", "CLKBMUX": "CLKB", "CLKIMUX": "CLK", "CLKOMUX": "CLK"}

# arcs that nextpnr-ecp5 does not write and that stay at zero: the pad buffers and the
# clock path through the edge clock buffers and the divider
ZERO_ARCS = {
    "TRELLIS_IO": [("B", "O"), ("I", "B"), ("IOLDO", "B"), ("T", "B"), ("IOLTO", "B")],
    "ECLKSYNCB": [("ECLKI", "ECLKO")],
    "TRELLIS_ECLKBUF": [("ECLKI", "ECLKO")],
    "DCCA": [("CLKI", "CLKO")],
    "CLKDIVF": [("CLKI", "CDIVX")],
}

# arcs that the SDF lacks or gives a fixed figure for, taken from the Trellis timing
# database by cell type and mode: (source, sink, sinks in the database)
DATABASE = {
    ("IOLOGIC", "IDDRXN"): ("IOLOGIC:MODE=IDDRX2F", [("CLK", f"RXDATA{bit}", [f"RXDATA{bit}"]) for bit in range(4)]),
    ("IOLOGIC", "ODDRXN"): ("IOLOGIC:MODE=ODDRX2F", [("ECLK", "IOLDO", ["IOLDO"])]),
    ("TRELLIS_COMB", "DPRAM"): ("SDPRAME", [("WCK", "F", ["F0", "F1"])]),
}

TOKEN = re.compile(r'\s*(?:(\()|(\))|"((?:[^"\\]|\\.)*)"|((?:[^\s()"\\]|\\.)+))')
TRIPLE = re.compile(r"^(-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_sdf(path):
    text = Path(path).read_text()
    stack = [[]]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
            break
        position = match.end()
        if match.group(1):
            stack.append([])
        elif match.group(2):
            if len(stack) < 2:
                raise Failure(f"{path}: unbalanced parenthesis near byte {position}")
            group = stack.pop()
            stack[-1].append(group)
        elif match.group(3) is not None:
            stack[-1].append(("string", match.group(3)))
        else:
            stack[-1].append(match.group(4))
    if len(stack) != 1 or len(stack[0]) != 1:
        raise Failure(f"{path}: unbalanced parentheses at the end of the file")
    top = stack[0][0]
    if not top or top[0] != "DELAYFILE":
        raise Failure(f"{path}: no DELAYFILE")
    return top[1:]


def triple(item, where):
    if not isinstance(item, list) or len(item) != 1 or not isinstance(item[0], str):
        raise Failure(f"{where}: expected a (min:typ:max) value, found {item!r}")
    match = TRIPLE.match(item[0])
    if not match:
        raise Failure(f"{where}: unparsed value {item[0]!r}")
    return tuple(float(v) for v in match.groups())


def split_port(reference, where):
    # the divider is the last slash that is not escaped
    match = re.match(r"^(.*[^\\])/([^/]+)$", reference)
    if not match:
        raise Failure(f"{where}: unparsed pin {reference!r}")
    return unescape(match.group(1)), unescape(match.group(2))


def read_sdf(path):
    header, cells, interconnects = {}, [], []
    for entry in parse_sdf(path):
        if not isinstance(entry, list) or not entry:
            raise Failure(f"{path}: unparsed entry {entry!r}")
        key = entry[0]
        if key in ("SDFVERSION", "DESIGN", "VENDOR", "PROGRAM", "DIVIDER", "TIMESCALE"):
            header[key] = entry[1:]
            continue
        if key != "CELL":
            raise Failure(f"{path}: unknown section {key}")
        cell = {"type": None, "instance": None, "paths": [], "checks": []}
        for item in entry[1:]:
            where = f"{path}: cell {cell['instance']}"
            if not isinstance(item, list) or not item or not isinstance(item[0], str):
                raise Failure(f"{where}: unparsed entry {item!r}")
            if item[0] == "CELLTYPE":
                if len(item) != 2 or not isinstance(item[1], tuple):
                    raise Failure(f"{where}: unparsed CELLTYPE {item!r}")
                cell["type"] = item[1][1]
            elif item[0] == "INSTANCE":
                cell["instance"] = unescape(item[1]) if len(item) > 1 else ""
            elif item[0] == "DELAY":
                for absolute in item[1:]:
                    if absolute[0] != "ABSOLUTE":
                        raise Failure(f"{where}: unknown delay kind {absolute[0]}")
                    for arc in absolute[1:]:
                        if arc[0] == "IOPATH" and len(arc) == 5:
                            cell["paths"].append((unescape(arc[1]), unescape(arc[2]),
                                                  triple(arc[3], where), triple(arc[4], where)))
                        elif arc[0] == "INTERCONNECT" and len(arc) == 5:
                            interconnects.append((split_port(arc[1], where), split_port(arc[2], where),
                                                  triple(arc[3], where), triple(arc[4], where)))
                        else:
                            raise Failure(f"{where}: unparsed delay entry {arc[:3]!r}")
            elif item[0] == "TIMINGCHECK":
                for check in item[1:]:
                    if check[0] != "SETUPHOLD" or len(check) != 5:
                        raise Failure(f"{where}: unparsed timing check {check[:3]!r}")
                    data, clock = check[1], check[2]
                    if data[0] not in ("posedge", "negedge") or clock[0] not in ("posedge", "negedge"):
                        raise Failure(f"{where}: unparsed timing check edges {check[:3]!r}")
                    cell["checks"].append((unescape(data[1]), unescape(clock[1]), clock[0],
                                           triple(check[3], where), triple(check[4], where)))
            else:
                raise Failure(f"{where}: unknown cell entry {item[0]}")
        if cell["type"] is None or cell["instance"] is None:
            raise Failure(f"{path}: cell without CELLTYPE or INSTANCE")
        cells.append(cell)
    for key in ("DIVIDER", "TIMESCALE"):
        if key not in header:
            raise Failure(f"{path}: no {key} in the header")
    if header["DIVIDER"] != ["/"] or header["TIMESCALE"] != ["1ps"]:
        raise Failure(f"{path}: expected DIVIDER / and TIMESCALE 1ps, found {header}")
    return cells, interconnects


def read_netlist(path):
    design = json.loads(Path(path).read_text())
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise Failure(f"{path}: expected one module, found {len(modules)}")
    name, module = next(iter(modules.items()))
    for key in ("ports", "cells"):
        if key not in module:
            raise Failure(f"{path}: no {key} in module {name}")
    return name, module


def check_cells(module, sdf_cells, interconnects):
    cells = module["cells"]
    errors = []
    for name, cell in cells.items():
        known = KNOWN.get(cell["type"])
        if known is None:
            errors.append(f"cell {name}: type {cell['type']} is not known to the check")
            continue
        for param, allowed in known["params"].items():
            if param in CLOCK_MUX and not cell["connections"].get(CLOCK_MUX[param]):
                continue
            value = cell.get("parameters", {}).get(param)
            value = value.strip() if isinstance(value, str) else value
            if value not in allowed:
                errors.append(f"cell {name}: {cell['type']} with {param}={value} is not known to the check")

    seen = set()
    for sdf in sdf_cells:
        if sdf["instance"] == "":
            continue
        cell = cells.get(sdf["instance"])
        if sdf["instance"] in seen:
            errors.append(f"SDF instance {sdf['instance']} has two CELL entries")
        if cell is None:
            errors.append(f"SDF instance {sdf['instance']} has no cell in the netlist")
        elif cell["type"] != sdf["type"]:
            errors.append(f"SDF instance {sdf['instance']} is {sdf['type']} but the netlist has {cell['type']}")
        seen.add(sdf["instance"])
    for name in cells:
        if name not in seen:
            errors.append(f"cell {name} has no CELL entry in the SDF")

    # every routed connection has exactly one interconnect delay
    driver, users = {}, defaultdict(set)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell["port_directions"].get(port) == "output":
                    driver[bit] = (name, port)
                else:
                    users[bit].add((name, port))
    wanted = {(driver[bit], user) for bit, loads in users.items() if bit in driver for user in loads}
    found = set()
    for source, sink, _, _ in interconnects:
        if (source, sink) not in wanted:
            errors.append(f"SDF interconnect {source[0]}/{source[1]} -> {sink[0]}/{sink[1]} is not a routed connection")
        elif (source, sink) in found:
            errors.append(f"SDF interconnect {source[0]}/{source[1]} -> {sink[0]}/{sink[1]} is written twice")
        found.add((source, sink))
    for source, sink in sorted(wanted - found):
        errors.append(f"routed connection {source[0]}/{source[1]} -> {sink[0]}/{sink[1]} has no SDF interconnect")
    return errors


def family(pin):
    return re.sub(r"\d+$", "", pin)


class Library:
    """The library cells and the cell that each instance takes.

    The arcs of a cell type are the union of what the SDF writes for its
    instances. Where instances of one type clock a pin family from different
    clock pins (a block RAM's DOA comes from CLKB in 36-bit mode), each such
    clocking gets a cell of its own.
    """

    def __init__(self, module, sdf_cells):
        self.sdf = {cell["instance"]: cell for cell in sdf_cells if cell["instance"]}
        self.cells = module["cells"]
        self.combinational = defaultdict(set)
        clocked = defaultdict(lambda: defaultdict(lambda: defaultdict(set)))
        for sdf in self.sdf.values():
            kind = sdf["type"]
            for arc in self.clock_arcs(sdf):
                clocked[kind][arc[0]][arc[1]].add(arc[2])
            clocks = set(KNOWN[kind]["clocks"])
            for source, sink, _, _ in sdf["paths"]:
                if source not in clocks:
                    self.combinational[kind].add((source, sink))
        self.clocked = clocked
        self.ambiguous = {kind: {key for key, by_clock in families.items() if len(by_clock) > 1}
                          for kind, families in clocked.items()}

        variants = defaultdict(set)
        self.variant = {}
        for name, sdf in self.sdf.items():
            self.variant[name] = self.variant_of(sdf)
            variants[sdf["type"]].add(self.variant[name])
        self.names = {}
        for kind, found in variants.items():
            for index, variant in enumerate(sorted(found)):
                self.names[(kind, variant)] = kind if index == 0 else f"{kind}_{index}"

    def clock_arcs(self, sdf):
        # (family key, clock pin, pin) for clock to output arcs and timing checks
        clocks = set(KNOWN[sdf["type"]]["clocks"])
        for source, sink, _, _ in sdf["paths"]:
            if source in clocks:
                yield ("out", family(sink)), source, sink
        for data, clock, *_ in sdf["checks"]:
            if clock not in clocks:
                raise Failure(f"SDF instance {sdf['instance']}: timing check against {clock}, not a clock pin")
            yield ("in", family(data)), clock, data

    def variant_of(self, sdf):
        used = defaultdict(set)
        for key, clock, _ in self.clock_arcs(sdf):
            if key in self.ambiguous.get(sdf["type"], set()):
                used[key].add(clock)
        return tuple(sorted((key, tuple(sorted(clocks))) for key, clocks in used.items()))

    def cell_name(self, instance):
        cell = self.cells[instance]
        return self.names.get((cell["type"], self.variant.get(instance, ())), cell["type"])

    def arcs(self, kind, variant):
        # (source, sink, timing type) of one library cell, the SDF's arcs only
        chosen = dict(variant)
        found = {(source, sink, "combinational") for source, sink in self.combinational[kind]}
        for key, by_clock in self.clocked[kind].items():
            for clock, pins in by_clock.items():
                if key in self.ambiguous[kind] and clock not in chosen.get(key, ()):
                    continue
                for pin in pins:
                    found.add((clock, pin, "edge") if key[0] == "out" else (pin, clock, "check"))
        return found

    def library_cells(self):
        kinds = {cell["type"] for cell in self.cells.values()}
        for kind in sorted(kinds):
            variants = sorted(v for (k, v) in self.names if k == kind) or [()]
            for variant in variants:
                yield self.names.get((kind, variant), kind), kind, self.arcs(kind, variant)

    def missing(self):
        # an arc of the library between two connected pins that the SDF leaves out would time at zero
        errors = []
        for name, sdf in self.sdf.items():
            cell = self.cells[name]
            connected = {port for port, bits in cell["connections"].items() if bits}
            written = {(a, b) for a, b, _, _ in sdf["paths"]} | {(d, c) for d, c, *_ in sdf["checks"]}
            for source, sink, _ in self.arcs(cell["type"], self.variant[name]):
                if source in connected and sink in connected and (source, sink) not in written:
                    errors.append(f"SDF instance {name}: no delay for {source} to {sink}")
        return errors


def rewrite_sdf(source, target, library):
    # OpenSTA takes an unescaped dot in a name for a hierarchy divider, so dots are escaped,
    # and an instance of a cell variant gets the variant's name as its cell type
    escape = lambda name: re.sub(r"(?<!\\)\.", r"\\.", name)
    out, celltype = [], None
    for line in Path(source).read_text().splitlines():
        match = re.match(r"^(\s*\(INTERCONNECT )(\S+) (\S+)( \(.*)$", line)
        if match:
            line = match.group(1) + escape(match.group(2)) + " " + escape(match.group(3)) + match.group(4)
        if re.match(r'^\s*\(CELLTYPE "[^"]*"\)$', line):
            celltype = line
            continue
        match = re.match(r"^(\s*\(INSTANCE )(\S*)(\).*)$", line)
        if match:
            name = unescape(match.group(2))
            if name:
                celltype = re.sub(r'"[^"]*"', f'"{library.cell_name(name)}"', celltype)
            out.append(celltype)
            line = match.group(1) + escape(match.group(2)) + match.group(3)
        out.append(line)
    Path(target).write_text("\n".join(out) + "\n")


def verilog_name(name):
    return "\\" + name + " "


def write_verilog(name, module, library, path):
    net_name = {}
    lines = []
    port_list = []
    for port, info in module["ports"].items():
        width = len(info["bits"])
        direction = {"input": "input", "output": "output", "inout": "inout"}[info["direction"]]
        port_list.append(verilog_name(port))
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{verilog_name(port)};")
        for index, bit in enumerate(info["bits"]):
            net_name[bit] = f"{verilog_name(port)}[{index}]" if width > 1 else verilog_name(port)

    wires = set()
    instances = []
    for cell_name, cell in module["cells"].items():
        pins = []
        for port, bits in cell["connections"].items():
            if len(bits) > 1:
                raise Failure(f"cell {cell_name}: port {port} has {len(bits)} bits")
            if not bits:
                continue
            bit = bits[0]
            if isinstance(bit, str):
                raise Failure(f"cell {cell_name}: port {port} is tied to constant {bit} outside any net")
            if bit not in net_name:
                net_name[bit] = f"n{bit}"
                wires.add(bit)
            pins.append(f".{port}({net_name[bit]})")
        instances.append(f"  {library.cell_name(cell_name)} {verilog_name(cell_name)} ({', '.join(pins)});")

    with open(path, "w") as out:
        out.write(f"module {verilog_name(name)} ({', '.join(port_list)});\n")
        out.write("\n".join(lines) + "\n")
        for bit in sorted(wires):
            out.write(f"  wire n{bit};\n")
        out.write("\n".join(instances) + "\n")
        out.write("endmodule\n")


def liberty_arc(related, kind, sense=None):
    if kind in ("combinational", "rising_edge"):
        tables = ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]
    else:
        tables = ["rise_constraint", "fall_constraint"]
    lines = [f'related_pin : "{related}";', f"timing_type : {kind};"]
    if sense:
        lines.append(f"timing_sense : {sense};")
    lines += [f'{table} (scalar) {{ values ("0"); }}' for table in tables]
    return "      timing () {\n" + "".join(f"        {line}\n" for line in lines) + "      }"


def write_liberty(module, library, path):
    directions = defaultdict(dict)
    for cell in module["cells"].values():
        for port, direction in cell["port_directions"].items():
            directions[cell["type"]][port] = direction

    out = ["library (adp_ecp5_routed) {",
           "  delay_model : table_lookup;",
           '  time_unit : "1ns";',
           '  voltage_unit : "1V";',
           '  current_unit : "1mA";',
           '  pulling_resistance_unit : "1kohm";',
           "  capacitive_load_unit (1, pf);",
           "  nom_process : 1;", "  nom_voltage : 1.1;", "  nom_temperature : 85;",
           "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
           "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
           "  slew_lower_threshold_pct_rise : 20;", "  slew_upper_threshold_pct_rise : 80;",
           "  slew_lower_threshold_pct_fall : 20;", "  slew_upper_threshold_pct_fall : 80;"]
    for name, kind, arcs in library.library_cells():
        clocks = set(KNOWN[kind]["clocks"])
        arcs = set(arcs) | {(source, sink, "combinational") for source, sink in ZERO_ARCS.get(kind, [])}
        for (database_kind, _), (_, database_arcs) in DATABASE.items():
            if database_kind == kind:
                arcs |= {(source, sink, "edge" if source in clocks else "combinational")
                         for source, sink, _ in database_arcs}
        if kind == "IOLOGIC":
            # the divided clock pin of a gearing cell is checked against its edge clock
            arcs.add(("CLK", "ECLK", "check"))
        if kind == "CLKDIVF":
            arcs = {(s, d, "edge" if (s, d) == ("CLKI", "CDIVX") else k) for s, d, k in arcs}

        out.append(f"  cell ({name}) {{")
        for pin, direction in sorted(directions[kind].items()):
            if direction not in ("input", "output", "inout"):
                raise Failure(f"{kind}: pin {pin} has direction {direction}")
            out.append(f"    pin ({pin}) {{")
            out.append(f"      direction : {direction};")
            if direction == "input":
                out.append("      capacitance : 0;")
            if pin in clocks:
                out.append("      clock : true;")
            for source, sink, arc in sorted(arcs):
                if arc == "check":
                    if source != pin:
                        continue
                    out.append(liberty_arc(sink, "setup_rising"))
                    out.append(liberty_arc(sink, "hold_rising"))
                    continue
                if sink != pin:
                    continue
                if source not in directions[kind]:
                    raise Failure(f"{kind}: arc from unknown pin {source}")
                if arc == "edge":
                    out.append(liberty_arc(source, "rising_edge"))
                elif kind in ZERO_ARCS:
                    # buffers, so a clock keeps its edge through them
                    out.append(liberty_arc(source, "combinational", "positive_unate"))
                else:
                    out.append(liberty_arc(source, "combinational", "non_unate"))
            out.append("    }")
        out.append("  }")
    out.append("}")
    Path(path).write_text("\n".join(out) + "\n")


def trellis_database():
    packer = shutil.which("ecppack")
    if not packer:
        raise Failure("ecppack is not on PATH, so the Trellis database cannot be found")
    path = Path(packer).resolve().parent.parent / "share/trellis/database/ECP5/timing/speed_8/cells.json"
    if not path.exists():
        raise Failure(f"no Trellis timing database at {path}")
    return path, json.loads(path.read_text())


def database_range(entries, source, sinks, where):
    found = [e for e in entries if e["type"] == "IOPath" and e["from_pin"] == source and e["to_pin"] in sinks]
    if not found:
        raise Failure(f"{where} has no {source} to {'/'.join(sinks)} delay")
    return min(e["rising"][0] for e in found) / 1000, max(e["rising"][2] for e in found) / 1000


def write_database(module, sdf_cells, path):
    database_path, database = trellis_database()
    sdf_paths = {cell["instance"]: {(a, b): rise for a, b, rise, _ in cell["paths"]} for cell in sdf_cells}
    pin = "[get_pins {%s/%s}]"
    lines, gearing = [f"# from {database_path}"], []
    for name, cell in sorted(module["cells"].items()):
        rule = DATABASE.get((cell["type"], cell.get("parameters", {}).get("MODE")))
        if rule is None:
            continue
        key, arcs = rule
        entries = database.get(key)
        if entries is None:
            raise Failure(f"{database_path}: no entry {key}")
        where = f"{database_path}: {key}"

        for source, sink, sinks in arcs:
            if not cell["connections"].get(source) or not cell["connections"].get(sink):
                continue
            low, high = database_range(entries, source, sinks, where)
            written = sdf_paths.get(name, {}).get((source, sink))
            if written:
                # nextpnr writes a fixed figure here, so the wider of the two ranges is taken
                low, high = min(low, written[0] / 1000), max(high, written[2] / 1000)
            for bound, value in (("-min", low), ("-max", high)):
                lines.append(f"set_assigned_delay -cell {bound} -from {pin % (name, source)} "
                             f"-to {pin % (name, sink)} {value:.3f}")

        if cell["type"] != "IOLOGIC":
            continue
        # the database writes the divided clock to edge clock check either way round. it is
        # applied as the divided clock pin checked against the edge clock in both modes, which
        # asks the same: the divided clock edge falls after the edge clock edge that made it
        # and before the next one
        boundary = [e for e in entries if e["type"] == "SetupHold" and isinstance(e["pin"], list)
                    and {e["pin"][1], e["clock"][1]} == {"CLK", "ECLK"}]
        if len(boundary) != 1:
            raise Failure(f"{where} has {len(boundary)} CLK to ECLK checks")
        for check in ("setup", "hold"):
            low, _, high = (value / 1000 for value in boundary[0][check])
            for bound, value in (("-min", low), ("-max", high)):
                lines.append(f"set_assigned_check -{check} -clock rise {bound} -from {pin % (name, 'ECLK')} "
                             f"-to {pin % (name, 'CLK')} {value:.3f}")
        gearing.append(name)

    if not gearing:
        raise Failure("the netlist has no gearing cell")
    lines.append("set gearing_cells {%s}" % " ".join("{%s}" % name for name in gearing))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    routed, sdf_path, outdir = sys.argv[1:]
    outdir = Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    try:
        name, module = read_netlist(routed)
        sdf_cells, interconnects = read_sdf(sdf_path)
        errors = check_cells(module, sdf_cells, interconnects)
        if not errors:
            library = Library(module, sdf_cells)
            errors = library.missing()
        for error in errors[:50]:
            print("ERROR", error, file=sys.stderr)
        if errors:
            raise Failure(f"{len(errors)} mismatches between {routed} and {sdf_path}")
        rewrite_sdf(sdf_path, outdir / "routed.sdf", library)
        write_verilog(name, module, library, outdir / "routed.v")
        write_liberty(module, library, outdir / "cells.lib")
        write_database(module, sdf_cells, outdir / "database.tcl")
    except Failure as failure:
        print(f"prepare: {failure}", file=sys.stderr)
        return 1
    except (IndexError, KeyError, TypeError, ValueError) as error:
        print(f"prepare: malformed input, {error!r}", file=sys.stderr)
        return 1
    print(f"prepare: {len(module['cells'])} cells, {len(interconnects)} interconnects, top {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
