"""Floorplan and scan checks of a placed vfma_tile or vfma_top against the targets.

Run from the project root (the script moves itself into OpenROAD's Python):
    python3 scripts/check_floorplan.py --tile TILE/3_3_place_gp.odb [--top TOP/3_place.odb]
    python3 scripts/check_floorplan.py --level top --config flow/top/config.mk --placed TOP.odb \
        [--feed build/flow/top/tile_feed_points.txt]
The tile's floorplan database is taken from beside its placed one unless given.
Each item prints PASS or FAIL; the exit status is 1 on any FAIL or missing input.
"""

import argparse
import os
import re
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

UTILIZATION_TOLERANCE = 2.0  # percentage points, at the floorplan stage
CHANNEL_LIMIT_UM = 12.0
CHAIN_LIMIT = 300
LANE_COUNTS = (12, 14, 16)
ROUTING_TOP = {"tile": "M6", "top": "M7"}
ASPECT_RANGE = (2.2, 2.8)

failures = 0
passes = 0


def report(ok, item, detail):
    global failures, passes
    if ok:
        passes += 1
    else:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")


def flow_settings(config, names):
    """The flow's own values, as ORFS's make evaluates the configuration."""
    flow_home = os.environ.get("FLOW_HOME", "")
    command = ["make", "-s", "-C", flow_home, f"DESIGN_CONFIG={os.path.abspath(config)}"]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\w+): ?(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    missing = [name for name in names if name not in values]
    if result.returncode != 0 or missing:
        raise RuntimeError(f"make could not evaluate {config} ({result.stderr.strip()[-300:]}; missing {missing})")
    return values


def load_block(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def master_name(inst):
    return inst.getMaster().getName()


def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB|CKINV)", master_name(inst)) is not None


def is_scan_flop(inst):
    return master_name(inst).startswith("SDFH")


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


def pin_side(block, bterm):
    die = block.getDieArea()
    pins = bterm.getBPins()
    if not pins:
        return None, None
    box = pins[0].getBBox()
    centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    if box.yMax() >= die.yMax():
        return "north", centre
    if box.yMin() <= die.yMin():
        return "south", centre
    if box.xMin() <= die.xMin():
        return "west", centre
    if box.xMax() >= die.xMax():
        return "east", centre
    return "inside", centre


def clock_root(term):
    """Clock port behind a clock pin, through gates, buffers and inverters."""
    net = term.getNet()
    for _ in range(200):
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if master_name(inst).startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def chain_sinks(net, seen):
    """Scan inputs, tile scan inputs and scan output ports that a net reaches through repeaters."""
    sinks = []
    if net is None or net.getId() in seen:
        return sinks
    seen.add(net.getId())
    for port in net.getBTerms():
        if port.getName().startswith("scan_out["):
            sinks.append(("port", port))
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if is_scan_flop(inst) and pin == "SI":
            sinks.append(("flop", inst))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            sinks.append(("tile", term))
        elif is_repeater(inst):
            sinks.extend(chain_sinks(output_net(inst), seen))
    return sinks


def trace_chain(block, bit):
    """Flops of the chain from scan_in[bit], and where it ends."""
    port = block.findBTerm(f"scan_in[{bit}]")
    net = port.getNet() if port else None
    flops = []
    for _ in range(100000):
        sinks = chain_sinks(net, set())
        if len(sinks) != 1:
            return flops, ("branch" if sinks else "open", len(sinks))
        kind, sink = sinks[0]
        if kind != "flop":
            return flops, (kind, sink)
        if sink in flops:
            return flops, ("loop", None)
        flops.append(sink)
        net = sink.findITerm("QN").getNet()
    return flops, ("open", 0)


def check_chains(block, bits, level):
    worst = 0
    problems = []
    clocks_seen = set()
    for bit in bits:
        flops, (kind, end) = trace_chain(block, bit)
        worst = max(worst, len(flops))
        clocks = {clock_root(flop.findITerm("CLK")) for flop in flops}
        clocks_seen |= clocks
        if kind != "port" or end.getName() != f"scan_out[{bit}]":
            problems.append(f"scan_in[{bit}] ends at {kind} {end.getName() if kind == 'port' else ''}".rstrip())
        if len(flops) > CHAIN_LIMIT:
            problems.append(f"scan_in[{bit}] has {len(flops)} flops")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"scan_in[{bit}] clocks {sorted(str(c) for c in clocks)}")
        if not flops:
            problems.append(f"scan_in[{bit}] holds no flop")
    stitched = sum(len(trace_chain(block, bit)[0]) for bit in bits) if not problems else None
    flops_total = sum(1 for inst in block.getInsts() if is_scan_flop(inst))
    if stitched is not None and stitched != flops_total:
        problems.append(f"{flops_total - stitched} of {flops_total} scan flops on no chain")
    report(not problems and bool(bits), f"{level} chains",
           f"{len(bits)} chains, longest {worst} (limit {CHAIN_LIMIT}), clocks {sorted(str(c) for c in clocks_seen)}"
           + ("; " + "; ".join(problems[:6]) if problems else ""))


def check_routing(level, settings, limits):
    expected = ROUTING_TOP[level]
    locked = limits.get("routing", {}).get("top_layer")
    value = settings["MAX_ROUTING_LAYER"]
    report(value == expected and locked == expected, f"{level} routing layers",
           f"MAX_ROUTING_LAYER {value}, limits top_layer {locked}, target {expected}")


def tile_settings(args, limits):
    settings = flow_settings(args.config, ["TILE_UTILIZATION", "MAX_ROUTING_LAYER"])
    check_routing("tile", settings, limits)
    return settings


def check_tile(args, settings):
    block = load_block(args.floorplan, args.lef)
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master_name(inst).startswith("TAPCELL"):
            continue
        cell_area += um(block, master.getWidth()) * um(block, master.getHeight())
    measured = 100.0 * cell_area / core_area
    # The target is the outline's own setting: 58% for the released tile, 65% for the compact one.
    target = 100.0 * float(settings["TILE_UTILIZATION"])
    report(abs(measured - target) <= UTILIZATION_TOLERANCE,
           "tile utilization",
           f"{measured:.1f}% of the core at floorplan, target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} points "
           f"(TILE_UTILIZATION of {args.config})")

    block = load_block(args.placed, args.lef)
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, centre = pin_side(block, bterm)
        if name == "core_clk":
            expected = "west"
            if side == expected and abs(centre[1] - middle) > block.getDbUnitsPerMicron():
                wrong.append(f"core_clk {um(block, centre[1] - middle):+.2f} um from mid-height")
        elif name.startswith(("in_", "core_rst_n", "scan_en")):
            expected = "north"
        elif name.startswith(("out_", "scan_in", "scan_out")):
            expected = "south"
        else:
            expected = "unknown"
        if side != expected:
            wrong.append(f"{name} on {side}, expected {expected}")
    report(not wrong, "tile pin sides", f"{len(block.getBTerms())} ports" + ("; " + "; ".join(wrong[:6]) if wrong else ""))

    bits = []
    while block.findBTerm(f"scan_in[{len(bits)}]") is not None:
        bits.append(len(bits))
    check_chains(block, bits, "tile")
    check_supplies(block, "tile")


def check_supplies(block, level):
    """Every supply pin of every cell and macro sits on a supply net of its own kind."""
    wrong = []
    for inst in block.getInsts():
        for term in inst.getITerms():
            kind = term.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            if net is None or net.getSigType() != kind:
                wrong.append(f"{inst.getName()}/{term.getMTerm().getName()}")
    report(not wrong and bool(block.getInsts()), f"{level} supplies",
           f"{len(wrong)} supply pins off their nets" + (": " + ", ".join(wrong[:6]) if wrong else ""))


def driving_ports(net):
    """Ports that drive a net, through repeaters such as port buffers."""
    for _ in range(8):
        if net is None:
            return []
        if net.getBTerms():
            return [port.getName() for port in net.getBTerms()]
        drivers = [t.getInst() for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1 or not is_repeater(drivers[0]):
            return []
        net = drivers[0].findITerm("A").getNet()
    return []


def tile_chain_count(block):
    master = block.getDataBase().findMaster("vfma_tile")
    if master is None:
        return 0
    return sum(1 for term in master.getMTerms() if term.getName().startswith("scan_in["))


def tile_lanes(block, chains):
    lanes = {}
    for inst in block.getInsts():
        if master_name(inst) != "vfma_tile":
            continue
        term = inst.findITerm("scan_in[0]")
        for port in driving_ports(term.getNet() if term else None):
            match = re.match(r"^scan_in\[(\d+)\]$", port)
            if match and chains and int(match.group(1)) % chains == 0:
                lanes[int(match.group(1)) // chains] = inst
        if inst not in lanes.values():
            lanes[f"unknown {inst.getName()}"] = inst
    return lanes


def top_settings(args, limits):
    settings = flow_settings(args.config, ["LANES", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO",
                                           "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
    check_routing("top", settings, limits)
    lanes = settings["LANES"]
    report(lanes.isdigit() and int(lanes) % 2 == 0 and int(lanes) in LANE_COUNTS, "top LANES",
           f"LANES {lanes}, even and one of {LANE_COUNTS}")
    return settings


def check_top(args, settings):
    block = load_block(args.placed, args.lef)
    chains = tile_chain_count(block)
    lanes = tile_lanes(block, chains)
    report(settings["LANES"].isdigit() and len(lanes) == int(settings["LANES"]), "top tile count",
           f"{len(lanes)} tiles placed for LANES {settings['LANES']}")

    # tiles
    unplaced = [inst.getName() for inst in lanes.values() if not inst.isPlaced()]
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in lanes.values() if inst.getOrient() != "R0"]
    report(not unplaced and not turned and bool(lanes), "top macro orientation",
           f"{len(lanes)} tiles R0" + ("; " + "; ".join((unplaced + turned)[:6]) if unplaced or turned else ""))

    misplaced = []
    boxes = {}
    for lane, inst in lanes.items():
        if not isinstance(lane, int):
            misplaced.append(f"{inst.getName()} has no lane")
            continue
        boxes[lane] = inst.getBBox()
    for lane, box in boxes.items():
        partner = boxes.get(lane ^ 1)
        if partner is None or partner.xMin() != box.xMin():
            misplaced.append(f"lane {lane} not in one column with lane {lane ^ 1}")
        elif (lane % 2 == 0) != (box.yMin() > partner.yMin()):
            misplaced.append(f"lane {lane} in the wrong row")
    report(not misplaced and bool(boxes), "top tile columns",
           f"{len(boxes) // 2} columns, lane 2j north and 2j+1 south" + ("; " + "; ".join(misplaced[:6]) if misplaced else ""))

    # channels and keep-outs
    gaps = []
    for row in (0, 1):
        row_boxes = sorted((b for lane, b in boxes.items() if lane % 2 == row), key=lambda b: b.xMin())
        gaps += [um(block, right.xMin() - left.xMax()) for left, right in zip(row_boxes, row_boxes[1:])]
    for lane, box in boxes.items():
        if lane % 2 == 0 and lane + 1 in boxes:
            gaps.append(um(block, box.yMin() - boxes[lane + 1].yMax()))
    halos = [float(v) for key in ("MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")
             for v in settings[key].split()]
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        halos.append(min(um(block, box.dx()), um(block, box.dy())))
    widest = max(gaps + halos) if gaps else None
    report(widest is not None and widest <= CHANNEL_LIMIT_UM and min(gaps) > 0, "top channels and keep-outs",
           f"channels {min(gaps):.3f} to {max(gaps):.3f} um, keep-outs up to {max(halos):.3f} um, limit {CHANNEL_LIMIT_UM} um"
           if gaps else "no tile pairs to measure")

    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "top outline",
           f"{um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um, {aspect:.2f}:1 with the long edges north and south")

    # ports
    spans = {}
    for lane, box in boxes.items():
        spans[lane] = (box.xMin(), box.xMax())
    columns = sorted({span for span in spans.values()})
    centre_span = columns[len(columns) // 2]
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, centre = pin_side(block, bterm)
        match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
        base, bit = match.group(1), int(match.group(2) or 0)
        span = None
        if base in ("operand_a", "operand_b", "operand_c"):
            expected, span = "north", spans.get(bit // 64)
        elif base == "op_lane_mask":
            expected, span = "north", spans.get(bit)
        elif base.startswith("op_") or base == "core_rst_n":
            expected, span = "north", centre_span
        elif base == "res_data":
            expected, span = "south", spans.get(bit // 64)
        elif base == "res_flags":
            expected, span = "south", spans.get(bit // 20)
        elif base in ("scan_in", "scan_out") and bit < chains * len(boxes):
            expected, span = "south", spans.get(bit // chains)
        elif base in ("scan_in", "scan_out", "scan_en", "res_valid"):
            expected = "south"
        elif base in ("core_clk", "axi_clk", "axi_rst_n") or base.startswith("s_axi_"):
            expected = "west"
        else:
            expected = "unknown"
        if side != expected:
            wrong.append(f"{name} on {side}, expected {expected}")
        elif span is not None and not span[0] <= centre[0] <= span[1]:
            wrong.append(f"{name} at x {um(block, centre[0]):.2f} um, outside {um(block, span[0]):.2f} to {um(block, span[1]):.2f}")
    report(not wrong, "top pin sides", f"{len(block.getBTerms())} ports" + ("; " + "; ".join(wrong[:6]) if wrong else ""))

    # scan: tile chains go straight to their tile, the top's own chains stay in one clock
    broken = []
    for lane, inst in lanes.items():
        if not isinstance(lane, int):
            continue
        for chain in range(chains):
            into = inst.findITerm(f"scan_in[{chain}]")
            out = inst.findITerm(f"scan_out[{chain}]")
            into_ports = driving_ports(into.getNet() if into else None)
            out_sinks = chain_sinks(out.getNet() if out else None, set())
            if into_ports != [f"scan_in[{chains * lane + chain}]"] or \
                    [s.getName() for k, s in out_sinks if k == "port"] != [f"scan_out[{chains * lane + chain}]"]:
                broken.append(f"lane {lane} chain {chain}")
    report(not broken and bool(lanes) and chains > 0, "top tile chains",
           f"{chains * len(boxes)} tile chains ({chains} a tile) between their ports and tiles"
           + ("; " + ", ".join(broken[:6]) if broken else ""))
    own = []
    bit = chains * len(boxes)
    while block.findBTerm(f"scan_in[{bit}]") is not None:
        own.append(bit)
        bit += 1
    check_chains(block, own, "top")

    if args.feed:
        check_feed_points(block, lanes, args.feed)


def check_feed_points(block, lanes, path):
    """M7 straps over every tile at the feed points given to the tile's drop analysis."""
    planned = {"VDD": set(), "VSS": set()}
    with open(path) as feed:
        for line in feed:
            if line.startswith("#") or not line.strip():
                continue
            net, x, _y = line.split()
            planned[net].add(round(float(x), 3))
    wrong = []
    for inst in lanes.values():
        box = inst.getBBox()
        for name, xs in planned.items():
            found = set()
            net = block.findNet(name)
            for wire in (net.getSWires() if net else []):
                for shape in wire.getWires():
                    if shape.isVia() or shape.getTechLayer().getName() != "M7":
                        continue
                    if box.xMin() <= shape.xMin() and shape.xMax() <= box.xMax() and \
                            shape.yMin() < box.yMax() and shape.yMax() > box.yMin():
                        found.add(round(um(block, (shape.xMin() + shape.xMax()) / 2 - box.xMin()), 3))
            if found != xs:
                wrong.append(f"{inst.getName()} {name} straps at {sorted(found)[:4]}")
    report(not wrong and all(planned.values()), "top tile feed points",
           f"{len(planned['VDD'])} VDD and {len(planned['VSS'])} VSS straps over each of {len(lanes)} tiles"
           + ("; " + "; ".join(wrong[:4]) if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", help="placed tile database: checks the tile with flow/tile/config.mk")
    parser.add_argument("--top", help="placed top database: checks the top with flow/top/config.mk")
    parser.add_argument("--level", choices=("tile", "top"))
    parser.add_argument("--config")
    parser.add_argument("--floorplan", help="tile database or DEF at the floorplan stage")
    parser.add_argument("--placed", help="placed database or DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF input, technology first")
    parser.add_argument("--feed", help="tile feed points written by the top floorplan")
    parser.add_argument("--limits", help="default signoff/vfma_LEVEL.limits.toml")
    parser.add_argument("--outline", choices=("release", "compact"), default="release",
                        help="the outline of --tile and --top: flow/LEVEL/ or flow/LEVEL_compact/")
    args = parser.parse_args()

    runs = []
    variant = "_compact" if args.outline == "compact" else ""
    if args.tile:
        runs.append(argparse.Namespace(**{**vars(args), "level": "tile", "config": f"flow/tile{variant}/config.mk",
                                           "placed": args.tile, "feed": None,
                                           "limits": f"signoff/vfma_tile{variant}.limits.toml",
                                           "floorplan": os.path.join(os.path.dirname(args.tile), "2_floorplan.odb")}))
    if args.top:
        feed = args.feed or f"build/flow/top{variant}/tile_feed_points.txt"
        runs.append(argparse.Namespace(**{**vars(args), "level": "top", "config": f"flow/top{variant}/config.mk",
                                           "placed": args.top, "feed": feed,
                                           "limits": f"signoff/vfma_top{variant}.limits.toml"}))
    if args.level:
        runs.append(args)
    if not runs:
        report(False, "inputs", "name --tile, --top or --level with --config and --placed")
    for run in runs:
        check_level(run)
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


def check_level(args):
    """Settings first, so that a bad configuration shows even without a database."""
    limits_path = args.limits or f"signoff/vfma_{args.level}.limits.toml"
    settings_inputs = [args.config, limits_path]
    design_inputs = [args.placed] + ([args.floorplan] if args.level == "tile" else [])
    design_inputs += [args.feed] if args.feed else []
    missing = [path for path in settings_inputs + design_inputs if not path or not os.path.exists(path)]
    try:
        settings = None
        if all(path and os.path.exists(path) for path in settings_inputs):
            with open(limits_path, "rb") as handle:
                limits = tomllib.load(handle)
            settings = (tile_settings if args.level == "tile" else top_settings)(args, limits)
        if missing:
            report(False, f"{args.level} inputs", f"missing {missing}")
            return
        (check_tile if args.level == "tile" else check_top)(args, settings)
    except Exception as error:
        report(False, f"{args.level} run", f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    sys.exit(main())
