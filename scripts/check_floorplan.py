# Holds the pfe_sector floorplan, placement and flow settings to the floorplan and scan targets.
# Run in OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py [--used FILE] CONFIG FLOORPLAN_ODB PLACED_ODB
import argparse
import os
import re
import sys

import odb

import spare_cells

UTILIZATION_RANGE = (50.0, 56.0)
ROUTING_LAYER = "M5"
POWER_PIN_LAYER = "M6"
SIGNAL_PIN_LAYER = "M4"
SCAN_CHAINS = 16
LEGAL_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
MIDDLE_PINS = ("clk", "rst_n", "idle")
MIDDLE_TOLERANCE_UM = 5.0
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

failures = []


def report(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(?:override\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def macros_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", inst.getName())])


def overlaps(box, left, bottom, right, top):
    return box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom


def is_standard_cell(master):
    return not master.isBlock() and master.getType() == "CORE"


def check_settings(settings):
    report(settings.get("MAX_ROUTING_LAYER") == ROUTING_LAYER,
           f"routing layers end at {ROUTING_LAYER} (MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')})")
    report(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
           f"routing layers start at M1 or M2 (MIN_ROUTING_LAYER = {settings.get('MIN_ROUTING_LAYER')})")
    report(settings.get("SCAN_CHAINS") == str(SCAN_CHAINS),
           f"{SCAN_CHAINS} scan chains set (SCAN_CHAINS = {settings.get('SCAN_CHAINS')})")
    report(settings.get("SECTOR_UTILIZATION") == "53",
           f"starting utilization 53% set (SECTOR_UTILIZATION = {settings.get('SECTOR_UTILIZATION')})")
    for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = settings.get(key, "")
        report(re.match(r"^[0-9.]+$", value) is not None and float(value) > 0,
               f"macro keep-out set ({key} = {value or 'unset'})")


def check_utilization(block):
    core = block.getCoreArea()
    cells = sum(box_area(inst.getBBox()) for inst in block.getInsts() if is_standard_cell(inst.getMaster()))
    macros = sum(box_area(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = 100.0 * (cells + macros) / box_area(core)
    scale = block.getDbUnitsPerMicron() ** 2
    die = block.getDieArea()
    print(f"      outline {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
          f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, "
          f"cells {cells / scale:.1f} um2, macros {macros / scale:.1f} um2")
    low, high = UTILIZATION_RANGE
    report(low <= utilization <= high,
           f"utilization at the floorplan {utilization:.1f}% within {low:.0f} to {high:.0f}%")


def check_macros(block, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * block.getDbUnitsPerMicron()
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * block.getDbUnitsPerMicron()
    channel = float(settings.get("SECTOR_CHANNEL", "0"))
    die = block.getDieArea()
    middle_y = (die.yMin() + die.yMax()) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) == 11, f"11 macros found ({len(macros)})")

    for inst in macros:
        status = inst.getPlacementStatus()
        report(status in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} fixed ({status})")
        report(inst.getOrient() in LEGAL_ORIENTATIONS, f"{inst.getName()} keeps poly orientation ({inst.getOrient()})")

    # keep-outs: no row and no standard cell inside a macro's halo
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst.getBBox() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    for inst in macros:
        box = inst.getBBox()
        keep_out = (box.xMin() - halo_x + 1, box.yMin() - halo_y + 1, box.xMax() + halo_x - 1, box.yMax() + halo_y - 1)
        rows_in = sum(1 for row in rows if overlaps(row, *keep_out))
        cells_in = sum(1 for cell in cells if overlaps(cell, *keep_out))
        report(rows_in == 0 and cells_in == 0,
               f"{inst.getName()} keep-out clear ({rows_in} rows, {cells_in} cells inside)")

    # plan arrangement: bank tiers B0..B3 south and B4..B7 north, pairs MY then R0 facing
    # across their pin channel; the map pair MY then R0 at the north-east; the pillar table
    # R0 at the south-east
    banks = macros_of(block, "fakeram_256x64")
    maps = macros_of(block, "fakeram_256x128")
    pillar = macros_of(block, "fakeram7_256x32")
    if len(banks) == 8 and len(maps) == 2 and len(pillar) == 1:
        for tier, name in ((banks[0:4], "south"), (banks[4:8], "north")):
            south = name == "south"
            report(all((inst.getBBox().yMax() < middle_y) == south for inst in tier),
                   f"banks of the {name} tier in the {name} half")
            xs = [inst.getBBox().xMin() for inst in tier]
            report(xs == sorted(xs), f"{name} tier in index order from west to east")
            report([inst.getOrient() for inst in tier] == ["MY", "R0", "MY", "R0"],
                   f"{name} tier pairs MY then R0 ({' '.join(inst.getOrient() for inst in tier)})")
            for first in (0, 2):
                gap = microns(block, tier[first + 1].getBBox().xMin() - tier[first].getBBox().xMax())
                report(abs(gap - channel) <= 0.5,
                       f"{tier[first].getName()} and {tier[first + 1].getName()} share a {gap:.2f} um pin channel")
        west, east = maps
        report(west.getOrient() == "MY" and east.getOrient() == "R0"
               and west.getBBox().xMax() < east.getBBox().xMin(),
               f"map pair MY then R0 ({west.getOrient()} {east.getOrient()})")
        report(all(inst.getBBox().yMax() > middle_y and inst.getBBox().yMin() > banks[3].getBBox().yMax()
                   and inst.getBBox().xMin() > banks[7].getBBox().xMax() for inst in maps),
               "map pair at the north-east, east of the banks")
        table = pillar[0]
        report(table.getOrient() == "R0" and table.getBBox().yMax() < middle_y
               and table.getBBox().xMin() > banks[3].getBBox().xMax(),
               f"pillar table R0 at the south-east ({table.getOrient()})")
    else:
        report(False, "macros found by master: 8 banks, 2 map macros, 1 pillar table")


def check_pins(block):
    die = block.getDieArea()
    middle_y = (die.yMin() + die.yMax()) / 2
    tolerance = MIDDLE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    off_edge, wrong_half, wrong_layer, unplaced = [], [], [], []
    for port in block.getBTerms():
        name = port.getName()
        if port.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in port.getBPins() for box in pin.getBoxes()}
            report(layers == {POWER_PIN_LAYER}, f"supply pins of {name} on {POWER_PIN_LAYER} ({' '.join(sorted(layers))})")
            continue
        boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        for box in boxes:
            if box.xMin() != die.xMin():
                off_edge.append(name)
            if box.getTechLayer().getName() != SIGNAL_PIN_LAYER:
                wrong_layer.append(name)
            centre = (box.yMin() + box.yMax()) / 2
            if name.startswith("in_") and centre >= middle_y:
                wrong_half.append(name)
            if name.startswith("out_") and centre <= middle_y:
                wrong_half.append(name)
            if name in MIDDLE_PINS and abs(centre - middle_y) > tolerance:
                wrong_half.append(name)
    report(not unplaced, f"every signal port placed ({len(unplaced)} not: {' '.join(unplaced[:5])})")
    report(not off_edge, f"every signal pin on the west edge ({len(off_edge)} off: {' '.join(off_edge[:5])})")
    report(not wrong_layer, f"every signal pin on {SIGNAL_PIN_LAYER} ({len(wrong_layer)} not)")
    report(not wrong_half, "in_* south, out_* north, clk rst_n idle within "
           f"{MIDDLE_TOLERANCE_UM:.0f} um of the middle ({len(wrong_half)} not: {' '.join(wrong_half[:5])})")


def sinks(net, seen=None):
    # loads of a net, looking through the buffers and inverters that repair added
    seen = set() if seen is None else seen
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT":
            found.append(("port", port.getName()))
    for term in net.getITerms():
        if term.getIoType() != "INPUT":
            continue
        inst = term.getInst()
        if PASS_THROUGH.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.getIoType() == "OUTPUT":
                    found.extend(sinks(output.getNet(), seen))
        else:
            found.append((inst.getName(), term.getMTerm().getName()))
    return found


def check_spare_count(block, planned):
    clusters = {spare_cells.SPARE_NAME.match(inst.getName()).group(1) for inst in spare_cells.spare_instances(block)}
    report(len(clusters) == planned, f"{planned} spare clusters in the floorplan ({len(clusters)} found)")


# Spare flops have no scan twin and stay off the chains, so they are counted apart.
def check_chains(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SI") is not None}
    report(len(flops) > 0, f"scan flops present ({len(flops)})")
    spares = {inst.getName() for inst in spare_cells.spare_instances(block)}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^DFF", inst.getMaster().getName()) and inst.getName() not in spares]
    spare_flops = [name for name in spares if re.match(r"^DFF", block.findInst(name).getMaster().getName())]
    report(not plain, f"every flop is a scan flop ({len(plain)} plain, {len(spare_flops)} spare flops apart)")

    scan_enable = block.findBTerm("scan_en")
    enabled = {name for name, pin in sinks(scan_enable.getNet() if scan_enable else None) if pin == "SE"}
    report(enabled == set(flops), f"scan_en reaches every SE ({len(enabled)} of {len(flops)})")

    visited = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = f"scan_out[{chain}]"
        net = scan_in.getNet() if scan_in else None
        length = 0
        ended = False
        while net is not None:
            loads = sinks(net)
            nexts = [name for name, pin in loads if pin == "SI"]
            ends = [name for name, pin in loads if name == "port" and pin == scan_out]
            if ends and not nexts:
                ended = True
                break
            if len(nexts) != 1 or nexts[0] in visited:
                break
            visited.add(nexts[0])
            length += 1
            net = flops[nexts[0]].findITerm("QN").getNet()
        report(ended, f"chain {chain} runs from scan_in[{chain}] to {scan_out} through {length} flops")
        lengths.append(length)
    report(len(visited) == len(flops), f"every scan flop on a chain ({len(visited)} of {len(flops)})")
    if lengths:
        report(max(lengths) - min(lengths) <= 1, f"chains balanced ({min(lengths)} to {max(lengths)} flops)")


def main(arguments):
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--used", help="file that names the spares a metal-only ECO uses")
    parser.add_argument("--spare-clusters", type=int, required=True,
                        help="spare clusters planned (0 when the base is built without them)")
    parser.add_argument("config")
    parser.add_argument("floorplan")
    parser.add_argument("placed")
    options = parser.parse_args(arguments)
    config, floorplan, placed = options.config, options.floorplan, options.placed
    for path in [config, floorplan, placed] + ([options.used] if options.used else []):
        if not os.path.isfile(path):
            report(False, f"{path} exists")
    if failures:
        return 1

    print(f"settings: {config}")
    settings = read_settings(config)
    check_settings(settings)

    print(f"floorplan: {floorplan}")
    floorplan_block = read_block(floorplan)
    check_utilization(floorplan_block)
    check_spare_count(floorplan_block, options.spare_clusters)

    print(f"placement: {placed}")
    block = read_block(placed)
    check_macros(block, settings)
    check_pins(block)
    check_chains(block)
    used = spare_cells.read_used(options.used) if options.used else ()
    spare_cells.check(block, options.spare_clusters, used, floorplan_block, report)

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


sys.exit(main(sys.argv[1:]))
