import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys

# odb exists only inside openroad, so a plain python run starts the script again there
try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_IN_OPENROAD") or not shutil.which("openroad"):
        print("check_floorplan: cannot import odb and cannot run openroad -python")
        sys.exit(2)
    os.environ["CHECK_FLOORPLAN_IN_OPENROAD"] = "1"
    run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", "4",
                          os.path.abspath(__file__)] + sys.argv[1:])
    if run.returncode not in (0, 1, 2):
        print(f"check_floorplan: openroad stopped with status {run.returncode}, "
              f"most likely on an input it could not read")
        sys.exit(2)
    sys.exit(run.returncode)

# the outline fixed at RTL freeze, in um
DIE_WIDTH = 504.52
DIE_HEIGHT = 203.04
PLANNED_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
TOP_ROUTING_LAYER = "M7"
CHAIN_COUNT = 16
CHAIN_COLUMNS = ["chain", "domain", "length", "first", "last"]
BANK_MASTER = "fakeram7_256x256"
BANK_COUNT = 16
TABLE_MASTER = "fakeram7_128x64"
TABLE_COUNT = 2
BACK_TO_BACK_GAP = 10.0
CHANNEL_WIDTH = 20.0
NORTH_ORIENTATIONS = {"MY", "R0"}
SOUTH_ORIENTATIONS = {"R180", "MX"}
OFF_CHAIN_MODULES = {"lsr_sync", "lsr_reset_sync", "lsr_clock_mux", "lsr_clock_divider"}
PIN_SIDES = [
    ("link_data*", "west"),
    ("pix_*", "east"),
    ("clk_*", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
    ("rst_*", "south"),
    ("s_axi_*", "south"),
    ("cfg_*", "south"),
]
GROUPS = ["outline", "utilization", "keepouts", "pins", "macros", "chains", "layers"]
# a floorplan case holds macros and pins only
DEF_GROUPS = ["keepouts", "pins", "macros"]

failures = []


def fail(message):
    failures.append(message)


def stop(message):
    print(f"check_floorplan: {message}")
    sys.exit(2)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        stop(f"{what} not found: {path}")
    return path


def sample(names, count=5):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def plain(name):
    return name.replace("\\", "")


# design input

def load_block(path, platform):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef = os.path.join(platform, "lef")
        names = ["asap7_tech_1x_201209.lef"]
        names += [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
        names += [f"{BANK_MASTER}.lef", f"{TABLE_MASTER}.lef"]
        for name in names:
            odb.read_lef(database, need_file(os.path.join(lef, name), "platform LEF"))
        for master in ("INVx1_ASAP7_75t_R", BANK_MASTER, TABLE_MASTER):
            if database.findMaster(master) is None:
                stop(f"cannot read {master} from the LEFs in {lef}")
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"cannot read a block from {path}")
    return chip.getBlock()


def read_settings(path):
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.split("#", 1)[0])
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in values:
                continue
            if operator == "+=" and name in values:
                value = values[name] + " " + value
            values[name] = value
    return values


def setting(name, settings, platform_settings):
    if name in settings:
        value, source = settings[name], "flow settings"
    elif name in platform_settings:
        value, source = platform_settings[name], "platform default"
    else:
        stop(f"{name} is set neither in the flow settings nor by the platform")
    if not value or "$" in value:
        stop(f"cannot read {name} ({value!r} in the {source})")
    return value, source


def number_setting(name, settings, platform_settings):
    value, source = setting(name, settings, platform_settings)
    try:
        return float(value)
    except ValueError:
        stop(f"cannot read {name} as a number ({value!r} in the {source})")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def is_flop(master_name):
    return master_name.startswith(("DFF", "SDF"))


# groups

def check_utilization(block):
    dbu = block.getDbUnitsPerMicron()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macros += area
        elif not inst.isPhysicalOnly() and master.getType() == "CORE":
            cells += area
    core = block.getCoreArea().area() / dbu ** 2
    if core <= 0:
        fail("the floorplan database has no core area")
        return
    utilization = 100.0 * (cells + macros) / core
    print(f"utilization at the start: {utilization:.1f}% "
          f"({cells:.0f} um2 cells, {macros:.0f} um2 macros, {core:.0f} um2 core)")
    if abs(utilization - PLANNED_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization at the start is {utilization:.1f}%, planned "
             f"{PLANNED_UTILIZATION:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} points")


def check_outline(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / dbu
    height = (die.yMax() - die.yMin()) / dbu
    print(f"die: {width:.3f} x {height:.3f} um ({width * height:.0f} um2)")
    if round(width, 3) != DIE_WIDTH or round(height, 3) != DIE_HEIGHT:
        fail(f"die is {width:.3f} x {height:.3f} um, the fixed outline is {DIE_WIDTH:.2f} x {DIE_HEIGHT:.2f} um")


def check_keepouts(block, settings, platform_settings):
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        fail("no macros in the placed database")
        return
    halo_x = number_setting("MACRO_ROWS_HALO_X", settings, platform_settings)
    halo_y = number_setting("MACRO_ROWS_HALO_Y", settings, platform_settings)
    default_halo = [round(halo_x * dbu), round(halo_y * dbu)] * 2
    regions = []
    for macro in macros:
        x0, y0, x1, y1 = box_of(macro.getBBox())
        halo = macro.getHalo()
        left, bottom, right, top = box_of(halo) if halo is not None else default_halo
        regions.append((f"halo of {macro.getName()}", (x0 - left, y0 - bottom, x1 + right, y1 + top)))
    gap_limit = BACK_TO_BACK_GAP * dbu
    boxes = [(macro.getName(), box_of(macro.getBBox())) for macro in macros]
    for index, (name, first) in enumerate(boxes):
        for other, second in boxes[index + 1:]:
            low_y, high_y = max(first[1], second[1]), min(first[3], second[3])
            low_x, high_x = max(first[0], second[0]), min(first[2], second[2])
            if high_y > low_y and 0 < low_x - high_x <= gap_limit:
                regions.append((f"gap between {name} and {other}", (high_x, low_y, low_x, high_y)))
            if high_x > low_x and 0 < low_y - high_y <= gap_limit:
                regions.append((f"gap between {name} and {other}", (low_x, high_y, high_x, low_y)))
    for blockage in block.getBlockages():
        if blockage.isSoft() or blockage.getMaxDensity() > 0:
            continue
        box = box_of(blockage.getBBox())
        corner = f"({microns(block, box[0]):.2f}, {microns(block, box[1]):.2f})"
        regions.append((f"placement blockage at {corner}", box))
    intruders = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_of(inst.getBBox())
        for label, region in regions:
            if overlap(cell, region):
                intruders.setdefault(label, []).append(plain(inst.getName()))
    for label, names in sorted(intruders.items()):
        fail(f"{len(names)} cells in the {label}: {sample(names)}")
    print(f"keep-outs: {len(regions)} regions around {len(macros)} macros checked")


def pin_side(block, bterm):
    die = box_of(block.getDieArea())
    pin = box_of(bterm.getBBox())
    distances = {
        "west": pin[0] - die[0],
        "east": die[2] - pin[2],
        "south": pin[1] - die[1],
        "north": die[3] - pin[3],
    }
    return min(distances, key=distances.get)


def check_pins(block):
    wrong = []
    unplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        if bterm.getFirstPinPlacementStatus() == "NONE" or not bterm.getBPins():
            unplaced.append(name)
            continue
        side = pin_side(block, bterm)
        expected = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if side == "north" or (expected and side != expected):
            wrong.append(f"{name} ({side}, planned {expected or 'any but north'})")
    if count == 0:
        fail("the block has no signal ports")
    if unplaced:
        fail(f"{len(unplaced)} ports not placed: {sample(unplaced)}")
    if wrong:
        fail(f"{len(wrong)} ports on the wrong side: {sample(wrong)}")
    print(f"pins: {count} ports checked")


def pin_centre(inst, pattern):
    boxes = [box_of(iterm.getBBox()) for iterm in inst.getITerms()
             if fnmatch.fnmatchcase(iterm.getMTerm().getName(), pattern)]
    if not boxes:
        stop(f"{inst.getMaster().getName()} has no pin {pattern}")
    return (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
            sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))


def check_macros(block):
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    spine = (die[1] + die[3]) / 2
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER]
    tables = [inst for inst in block.getInsts() if inst.getMaster().getName() == TABLE_MASTER]
    if len(banks) != BANK_COUNT:
        fail(f"{len(banks)} {BANK_MASTER} macros, planned {BANK_COUNT}")
    if len(tables) != TABLE_COUNT:
        fail(f"{len(tables)} {TABLE_MASTER} macros, planned {TABLE_COUNT}")
    for macro in banks + tables:
        if not macro.isPlaced():
            fail(f"macro {macro.getName()} is not placed")
    boxes = {bank.getName(): box_of(bank.getBBox()) for bank in banks}
    for bank in banks:
        if not bank.isPlaced():
            continue
        name = bank.getName()
        box = boxes[name]
        north = (box[1] + box[3]) / 2 > spine
        orient = bank.getOrient()
        allowed = NORTH_ORIENTATIONS if north else SOUTH_ORIENTATIONS
        row = "north" if north else "south"
        if orient not in allowed:
            fail(f"bank {name} in the {row} row is {orient}, planned {' or '.join(sorted(allowed))}")
        clock_x, clock_y = pin_centre(bank, "clk")
        _, read_y = pin_centre(bank, "rd_out*")
        if abs(read_y - spine) >= abs(clock_y - spine):
            fail(f"bank {name} has its rd_out pins away from the spine ({orient})")
        facing_east = clock_x > (box[0] + box[2]) / 2
        neighbours = [other for key, other in boxes.items()
                      if key != name and min(box[3], other[3]) > max(box[1], other[1])]
        if facing_east:
            gaps = [other[0] - box[2] for other in neighbours if other[0] >= box[2]]
        else:
            gaps = [box[0] - other[2] for other in neighbours if other[2] <= box[0]]
        if gaps and min(gaps) < CHANNEL_WIDTH * dbu:
            fail(f"bank {name} ({orient}) has its pins toward a {microns(block, min(gaps)):.1f} um gap, "
                 f"not a channel")
    print(f"macros: {len(banks)} banks and {len(tables)} table macros checked")


def check_layers(block, settings, platform_settings):
    value, source = setting("MAX_ROUTING_LAYER", settings, platform_settings)
    if value != TOP_ROUTING_LAYER:
        fail(f"MAX_ROUTING_LAYER is {value} in the {source}, planned {TOP_ROUTING_LAYER}")
    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_ROUTING_LAYER).getRoutingLevel()
    recorded = block.getMaxRoutingLayer()
    if recorded <= 0:
        fail("the database records no routing layer range")
    elif recorded != top:
        fail(f"the database routes signals up to routing level {recorded}, planned {TOP_ROUTING_LAYER}")
    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for shape in pin.getBoxes()
            if shape.getTechLayer().getRoutingLevel() > top]
    if high:
        fail(f"{len(high)} port shapes above {TOP_ROUTING_LAYER}: {sample(high)}")
    print(f"layers: MAX_ROUTING_LAYER {value} ({source}), database level {recorded}")


# scan chains

def off_chain_paths(rtlil, top):
    children = {}
    module = None
    with open(rtlil) as stream:
        for line in stream:
            match = re.match(r"^module \\(\S+)", line)
            if match:
                module = match.group(1)
                children.setdefault(module, [])
                continue
            match = re.match(r"^\s+cell \\?(\S+) \\(\S+)", line)
            if match and module:
                children.setdefault(module, []).append(match.groups())
    if top not in children:
        stop(f"module {top} not found in {rtlil}")
    paths = {}
    pending = [(top, "")]
    while pending:
        module, path = pending.pop()
        for kind, name in children.get(module, []):
            child = f"{path}.{name}" if path else name
            base = kind.split("\\")[1] if kind.startswith("$paramod") else kind.split("$")[0]
            if base in OFF_CHAIN_MODULES:
                paths[child] = base
            else:
                pending.append((kind, child))
    return paths


def off_chain_owner(name, paths):
    path = plain(name).replace("/", ".")
    for prefix, base in paths.items():
        if path.startswith(prefix + "."):
            return base
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def clock_root(net, cache):
    start = net.getName()
    if start not in cache:
        root = None
        for _ in range(100):
            driver = net.getFirstOutput()
            if driver is None:
                ports = net.getBTerms()
                root = ports[0].getName() if ports else net.getName()
                break
            inst = driver.getInst()
            if inst.getMaster().getName().startswith("ICG"):
                following = inst.findITerm("CLK")
            else:
                following = single_input(inst)
            if following is None or following.getNet() is None:
                root = plain(inst.getName())
                break
            net = following.getNet()
        cache[start] = root or net.getName()
    return cache[start]


def scan_sinks(net):
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDF"):
                sinks.append(iterm)
            elif is_buffer(inst) or (inst.getName().startswith("scan_out_gate")
                                     and iterm.getMTerm().getName() == "A"):
                pending.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
    return sinks


def driven_by_port(net, port, cache):
    start = net.getName()
    if start not in cache:
        for _ in range(100):
            if any(bterm.getName() == port for bterm in net.getBTerms()):
                cache[start] = True
                break
            driver = net.getFirstOutput()
            if driver is None or not is_buffer(driver.getInst()):
                cache[start] = False
                break
            net = single_input(driver.getInst()).getNet()
            if net is None:
                cache[start] = False
                break
    return cache.get(start, False)


def read_chain_file(path):
    rows = {}
    inverting = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header not in (CHAIN_COLUMNS, CHAIN_COLUMNS + ["inverting"]):
            stop(f"unexpected header in {path}: {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if (len(fields) != len(header) or not fields[0].isdigit() or not fields[2].isdigit()
                    or fields[5:] not in ([], ["yes"], ["no"])):
                stop(f"cannot read line {number} of {path}")
            rows[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])
            if fields[5:]:
                inverting[int(fields[0])] = fields[5] == "yes"
    if not rows:
        stop(f"no chains in {path}")
    return rows, inverting


def best_longest(counts, chains):
    shares = {domain: 1 for domain in counts}
    for _ in range(chains - len(counts)):
        domain = max(shares, key=lambda key: -(-counts[key] // shares[key]))
        shares[domain] += 1
    return max(-(-counts[key] // shares[key]) for key in counts)


def check_chains(block, rtlil, chain_file):
    paths = off_chain_paths(rtlil, block.getName())
    described, inverting = read_chain_file(chain_file)
    roots = {}
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster().getName())]
    scan = {inst.getName(): inst for inst in flops if inst.getMaster().getName().startswith("SDF")}
    off_chain = [inst for inst in flops if inst.getName() not in scan]

    # off-chain flops
    stray = [plain(inst.getName()) for inst in off_chain if off_chain_owner(inst.getName(), paths) is None]
    if stray:
        fail(f"{len(stray)} functional flops are not scan flops: {sample(stray)}")
    wrapped = [plain(name) for name in scan if off_chain_owner(name, paths)]
    if wrapped:
        fail(f"{len(wrapped)} synchronizer or clocking flops were made scan flops: {sample(wrapped)}")
    for inst in off_chain:
        output = inst.findITerm("QN") or inst.findITerm("Q")
        if output is not None and output.getNet() is not None and scan_sinks(output.getNet()):
            fail(f"off-chain flop {plain(inst.getName())} drives a scan input")

    # scan enable
    cache = {}
    loose = [plain(name) for name, inst in scan.items()
             if inst.findITerm("SE").getNet() is None
             or not driven_by_port(inst.findITerm("SE").getNet(), "scan_en", cache)]
    if loose:
        fail(f"{len(loose)} scan flops without scan_en on SE: {sample(loose)}")

    # walk each chain
    chains = {}
    placed = {}
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        port = block.findBTerm(f"scan_in[{index}]")
        members = []
        net = port.getNet()
        ending = None
        while net is not None:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                fail(f"chain {index} splits or stops after {len(members)} flops ({len(sinks)} scan loads)")
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                ending = sink.getName()
                break
            inst = sink.getInst()
            if inst.getName() in placed:
                fail(f"chain {index} runs into {plain(inst.getName())} of chain {placed[inst.getName()]}")
                break
            placed[inst.getName()] = index
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        if ending != f"scan_out[{index}]":
            fail(f"chain {index} ends at {ending}, not scan_out[{index}]")
        chains[index] = members
        index += 1
    if len(chains) != CHAIN_COUNT:
        fail(f"{len(chains)} chains, planned {CHAIN_COUNT}")
    missing = [plain(name) for name in scan if name not in placed]
    if missing:
        fail(f"{len(missing)} scan flops on no chain: {sample(missing)}")

    # domains and lengths
    lengths = {}
    counts = {}
    for index, members in chains.items():
        if not members:
            fail(f"chain {index} is empty")
            continue
        domains = {clock_root(inst.findITerm("CLK").getNet(), roots) for inst in members}
        if len(domains) != 1:
            fail(f"chain {index} mixes clock domains {sorted(domains)}")
            continue
        domain = domains.pop()
        lengths.setdefault(domain, []).append(len(members))
        counts[domain] = counts.get(domain, 0) + len(members)
        row = described.get(index)
        found = (domain, len(members), plain(members[0].getName()), plain(members[-1].getName()))
        if row != found:
            fail(f"chain {index} is {found} in the database but {row} in {chain_file}")
        # every SDFH inverts and only buffers lie between them
        if index in inverting and inverting[index] != (len(members) % 2 == 1):
            fail(f"chain {index} of {len(members)} flops is described as "
                 f"{'inverting' if inverting[index] else 'not inverting'}")
    for domain, values in sorted(lengths.items()):
        print(f"chains: {domain} {len(values)} chains of {min(values)} to {max(values)} flops")
        if max(values) - min(values) > 1:
            fail(f"chains of {domain} differ in length ({min(values)} to {max(values)})")
    if counts and len(counts) <= len(chains):
        best = best_longest(counts, len(chains))
        longest = max(max(values) for values in lengths.values())
        if longest > best:
            fail(f"longest chain has {longest} flops, {best} with chains shared by flop count")
    print(f"chains: {len(scan)} scan flops, {len(off_chain)} flops kept off the chains")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(
        description="Hold a placed database, or a floorplan case in DEF, and the flow settings to the "
                    "floorplan and scan plan.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--odb", help="placed database (3_place.odb or later)")
    design.add_argument("--def", dest="def_file", help="floorplan case: macros and pins only")
    parser.add_argument("--config", default=os.path.join(root, "flow/config.mk"), help="flow settings")
    parser.add_argument("--floorplan", help="database at the start (default: 2_1_floorplan.odb beside --odb)")
    parser.add_argument("--rtlil", help="elaborated design (default: 1_1_yosys_canonicalize.rtlil beside --odb)")
    parser.add_argument("--chains", help="chain description (default: scan_chains.tsv beside --odb)")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms/asap7"))
    parser.add_argument("--only", help="comma-separated groups: " + ", ".join(GROUPS))
    options = parser.parse_args()

    design_path = options.odb or options.def_file
    results = os.path.dirname(os.path.abspath(design_path))
    if options.only:
        groups = options.only.split(",")
    else:
        groups = GROUPS if options.odb else DEF_GROUPS
    unknown = set(groups) - set(GROUPS)
    if unknown:
        stop(f"unknown groups {sorted(unknown)}")
    block = load_block(need_file(design_path, "design"), options.platform)
    settings = platform_settings = None
    if {"keepouts", "layers"} & set(groups):
        settings = read_settings(need_file(options.config, "flow settings"))
        platform_settings = read_settings(need_file(os.path.join(options.platform, "config.mk"),
                                                    "platform settings"))

    if "outline" in groups:
        check_outline(block)
    if "utilization" in groups:
        floorplan = options.floorplan or os.path.join(results, "2_1_floorplan.odb")
        check_utilization(load_block(need_file(floorplan, "floorplan database"), options.platform))
    if "keepouts" in groups:
        check_keepouts(block, settings, platform_settings)
    if "pins" in groups:
        check_pins(block)
    if "macros" in groups:
        check_macros(block)
    if "layers" in groups:
        check_layers(block, settings, platform_settings)
    if "chains" in groups:
        rtlil = need_file(options.rtlil or os.path.join(results, "1_1_yosys_canonicalize.rtlil"),
                          "elaborated design")
        chain_file = need_file(options.chains or os.path.join(results, "scan_chains.tsv"),
                               "chain description")
        check_chains(block, rtlil, chain_file)

    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        print(f"check_floorplan: {len(failures)} misses in {design_path}")
        sys.exit(1)
    print(f"check_floorplan: {design_path} meets the floorplan and scan plan ({', '.join(groups)})")


# an unexpected error must not read as a pass or as a plan miss
try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"check_floorplan: stopped by {type(error).__name__}: {error}")
    sys.exit(2)
