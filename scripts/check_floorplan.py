#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import pathlib
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
SUPPLY_PINS = ("VDD", "VSS")
# Chains are followed through buffers up to this depth, which only guards
# against a loop. The top's scan wires to the partitions pass up to 16
# repeaters after placement.
BUFFER_DEPTH = 64

# Partition targets
PARTITION_ORIENTATIONS = ("N", "FN")
PARTITION_LAYER_LIMIT = 6
SHORTEST_ROW_UM = 14.0
UTILIZATION_TOLERANCE = 0.01

# Top targets, from the Taurage-LDS specification. Floorplan, Top: a 2:1
# outline with every port and clk on the west edge, two rows of four
# partitions with channels of at most 12 um between neighbours, the south row
# in R0 and the north row in MX. Cells and layers: routing on M1 to M7, port
# pins on M4 and M6. Test: chains of at most 400 flops within their level.
TOP_OUTLINE_RATIO = 2.0
TOP_PARTITION_ROWS = 2
TOP_PARTITIONS = 8
TOP_CHANNEL_LIMIT_UM = 12.0
TOP_ROW_ORIENTATIONS = {"south": "N", "north": "FS"}
TOP_PORT_LAYERS = ("M4", "M6")
TOP_LAYER_LIMIT = 7
TOP_CHAIN_LIMIT = 400


class Unreadable(Exception):
    pass


class Table(dict):
    def __init__(self, source):
        super().__init__()
        self.source = source

    def __missing__(self, key):
        raise Unreadable(f"no {key} in {self.source}")


def read_settings(path):
    settings = Table(path)
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match[2]
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match[1]] = value
    return settings


def read_report(path):
    report = Table(path)
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            report[words[0]] = words[1]
    return report


def read_lef_sizes(paths):
    sizes = Table("the LEF files")
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        raise Unreadable(f"no {name} section")
    return text[start.end():end.start()]


def entries(text, name):
    chunks = [chunk for chunk in section(text, name).split(";") if chunk.strip()]
    declared = int(re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)[1])
    if len(chunks) != declared:
        raise Unreadable(f"{name} declares {declared} entries, {len(chunks)} found")
    return chunks


def search(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Unreadable(f"no {what}")
    return match


# Pin shapes turn with the pin's orientation
PIN_TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def read_def(path):
    text = path.read_text()
    design = {}
    design["name"] = search(r"^DESIGN (\S+)", text, "DESIGN statement")[1]
    design["dbu"] = int(search(r"UNITS DISTANCE MICRONS (\d+)", text, "UNITS statement")[1])
    die = search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, "DIEAREA statement")
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = []
    design["row_sites"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups()[1:])
        design["rows"].append((x, y, count * step))
        design["row_sites"].append(match[1])
    if not design["rows"]:
        raise Unreadable("no ROW statements")

    design["components"] = {}
    for entry in entries(text, "COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            raise Unreadable(f"component not placed: {' '.join(entry.split())[:120]}")
        name, master, status, x, y, orientation = match.groups()
        design["components"][name] = (master, status, int(x), int(y), orientation)

    design["pins"] = {}
    design["pin_layers"] = {}
    for entry in entries(text, "PINS"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not name:
            raise Unreadable(f"pin without a name: {' '.join(entry.split())[:120]}")
        box = None
        if layer and place:
            x, y = int(place[1]), int(place[2])
            corners = [PIN_TURNS[place[3]](int(layer[2]), int(layer[3])),
                       PIN_TURNS[place[3]](int(layer[4]), int(layer[5]))]
            box = (x + min(corners[0][0], corners[1][0]), y + min(corners[0][1], corners[1][1]),
                   x + max(corners[0][0], corners[1][0]), y + max(corners[0][1], corners[1][1]))
        design["pins"][name[1]] = (layer[1] if layer else None, box)
        design["pin_layers"][name[1]] = set(re.findall(r"\+\s+LAYER\s+(\S+)", entry))

    design["nets"] = {}
    for entry in entries(text, "NETS"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            raise Unreadable(f"net without a name: {' '.join(entry.split())[:120]}")
        design["nets"][name[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    design["port_nets"] = {pin: net for net, connections in design["nets"].items()
                           for instance, pin in connections if instance == "PIN"}
    design["layers"] = set(re.findall(r"\b(?:ROUTED|NEW)\s+(M\d+)\b", text))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match[1]) if match else None


def unescape(name):
    return name.replace("\\", "")


def check_utilization(checker, settings, report, design, sizes):
    target = float(settings["core_utilization"])
    floorplan = float(report["utilization"])
    checker.item("utilization at the floorplan", abs(floorplan - target) <= UTILIZATION_TOLERANCE,
                 f"{floorplan:.4f} against {target:.2f}")

    core = float(report["core_width_um"]) * float(report["core_height_um"])
    area = sum(sizes[master][0] * sizes[master][1]
               for master, *_ in design["components"].values() if master in sizes)
    print(f"NOTE utilization after placement: {area / core:.4f} with scan flops, taps and buffers", flush=True)


def check_macros(checker, settings, design, sizes):
    master = settings["macro_master"]
    width = sizes[master][0]
    dbu = design["dbu"]
    macros = {name: entry for name, entry in design["components"].items() if entry[0] == master}
    checker.item("macro count", len(macros) == 8, f"{len(macros)} of {master}")

    for name, (_, status, x, y, orientation) in sorted(macros.items()):
        shown = ORIENTATIONS.get(orientation, orientation)
        checker.item(f"macro {unescape(name)}", orientation in PARTITION_ORIENTATIONS and status in ("FIXED", "FIRM", "PLACED"),
                     f"{shown} at ({x / dbu:.3f}, {y / dbu:.3f}), {status}")

    # Mirrored macros face an upright one across a channel of one bank
    mirrored = sorted((x, y) for _, _, x, y, orientation in macros.values() if orientation == "FN")
    upright = sorted((x, y) for _, _, x, y, orientation in macros.values() if orientation == "N")
    channels = []
    for (west, y), (east, y_east) in zip(mirrored, upright):
        channels.append((east - west) / dbu - width)
        if y != y_east:
            channels.append(-1.0)
    paired = len(mirrored) == len(upright) == 4 and all(channel >= SHORTEST_ROW_UM for channel in channels)
    checker.item("bank pairs face a shared channel", paired,
                 "channels " + ", ".join(f"{channel:.2f}" for channel in channels) + " um")


def check_keepouts(checker, settings, design, sizes):
    master = settings["macro_master"]
    halo = float(settings["macro_halo"]) * design["dbu"]
    width, height = (size * design["dbu"] for size in sizes[master])
    zones = [(x - halo, y - halo, x + width + halo, y + height + halo)
             for name, (cell, _, x, y, _) in design["components"].items() if cell == master]
    inside = []
    for name, (cell, _, x, y, _) in design["components"].items():
        if cell == master or cell not in sizes:
            continue
        right = x + sizes[cell][0] * design["dbu"]
        top = y + sizes[cell][1] * design["dbu"]
        if any(x < zone[2] and right > zone[0] and y < zone[3] and top > zone[1] for zone in zones):
            inside.append(unescape(name))
    checker.item("macro keep-outs", not inside,
                 f"{len(inside)} cells within {settings['macro_halo']} um of a macro" +
                 (f", first {inside[0]}" if inside else ""))


def check_rows(checker, design):
    dbu = design["dbu"]
    short = [(x / dbu, y / dbu, length / dbu) for x, y, length in design["rows"] if length / dbu < SHORTEST_ROW_UM]
    detail = f"{len(design['rows'])} rows, shortest {min(length for *_, length in design['rows']) / dbu:.2f} um"
    if short:
        detail += f"; {len(short)} under {SHORTEST_ROW_UM} um, first at ({short[0][0]:.2f}, {short[0][1]:.2f})"
    checker.item("rows beside macros", not short, detail)


def check_pins(checker, settings, design):
    die_top = design["die"][3]
    die_bottom = design["die"][1]
    layers = set(settings["pin_layers"])
    north = settings["north_ports"]
    south = settings["south_ports"]
    misplaced = []
    counts = {"north": 0, "south": 0}
    for name, (layer, box) in design["pins"].items():
        if name in SUPPLY_PINS:
            continue
        plain = unescape(name)
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in north):
            side, edge = "north", die_top
        elif any(fnmatch.fnmatchcase(plain, pattern) for pattern in south):
            side, edge = "south", die_bottom
        else:
            misplaced.append(f"{plain} belongs to no edge")
            continue
        touches = box is not None and (box[3] == edge if side == "north" else box[1] == edge)
        if not touches or layer not in layers:
            misplaced.append(f"{plain} on {layer} at {box}")
            continue
        counts[side] += 1
    checker.item("pin sides", not misplaced,
                 f"{counts['north']} north, {counts['south']} south" + (f"; {misplaced[:3]}" if misplaced else ""))

    # Lane i's pass pins lie above its slice pins
    lanes = 32
    column = (design["die"][2] - design["die"][0]) / lanes
    offsets = []
    for lane in range(lanes):
        north_x = [sum(design["pins"][name][1][0::2]) / 2 for name in design["pins"]
                   if re.fullmatch(rf"pass_data\[(\d+)\]", name) and int(re.findall(r"\d+", name)[0]) // 32 == lane]
        south_x = [sum(design["pins"][name][1][0::2]) / 2 for name in design["pins"]
                   if re.fullmatch(rf"slice_data\[(\d+)\]", name) and int(re.findall(r"\d+", name)[0]) // 32 == lane]
        if north_x and south_x:
            offsets.append(abs(sum(north_x) / len(north_x) - sum(south_x) / len(south_x)))
    aligned = len(offsets) == lanes and max(offsets) < column
    worst = max(offsets) / design["dbu"] if offsets else float("nan")
    checker.item("lanes in line north to south", aligned,
                 f"largest offset {worst:.2f} um, column {column / design['dbu']:.2f} um")


def check_layers(checker, settings, design, limit):
    used = {settings["min_routing_layer"], settings["max_routing_layer"], settings["min_clock_layer"]}
    used |= set().union(*design["pin_layers"].values())
    used |= design["layers"]
    highest = max(layer_number(layer) for layer in used)
    checker.item("routing layers", highest <= limit,
                 f"{', '.join(sorted(used))} used, M1 to M{limit} allowed")


def connections_by_instance(design):
    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net
    return pins_of


def is_buffer(design, instance):
    return design["components"].get(instance, ("",))[0].startswith(("BUF", "HB"))


def through_buffers(design, pins_of, net, depth=0):
    nets = [net]
    for instance, pin in design["nets"].get(net, []):
        if pin == "A" and is_buffer(design, instance) and depth < BUFFER_DEPTH:
            nets += through_buffers(design, pins_of, pins_of[instance].get("Y"), depth + 1)
    return nets


def next_flops(design, pins_of, net, depth=0):
    found = []
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            continue
        master = design["components"].get(instance, ("",))[0]
        if pin == "SI" and master.startswith("SDFH"):
            found.append(instance)
        elif pin == "A" and is_buffer(design, instance) and depth < BUFFER_DEPTH:
            found += next_flops(design, pins_of, pins_of[instance].get("Y"), depth + 1)
    return found


def port_net(design, port):
    return design["port_nets"].get(port)


def check_chains(checker, settings, design, report_path, limit):
    chains = int(settings["scan_chains"])
    components = design["components"]
    pins_of = connections_by_instance(design)

    flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    unswapped = [name for name, entry in components.items() if entry[0].startswith("DFF")]
    checker.item("flops swapped for scan", not unswapped,
                 f"{len(flops)} SDFH, {len(unswapped)} plain flops left")

    seen = set()
    lengths = []
    broken = []
    for chain in range(chains):
        net = port_net(design, f"scan_in[{chain}]")
        length = 0
        while net is not None:
            following = next_flops(design, pins_of, net)
            if not following:
                break
            if len(following) > 1 or following[0] in seen:
                broken.append(f"chain {chain} forks at {unescape(following[0])}")
                break
            seen.add(following[0])
            length += 1
            net = pins_of[following[0]].get("QN")
        ends = net is not None and any(("PIN", f"scan_out[{chain}]") in design["nets"].get(reached, [])
                                       for reached in through_buffers(design, pins_of, net))
        if not ends:
            broken.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    checker.item("chains traced in the DEF", not broken and len(seen) == len(flops),
                 f"{len(lengths)} chains cover {len(seen)} of {len(flops)} flops" + (f"; {broken[:3]}" if broken else ""))
    checker.item("chain length", lengths and max(lengths) <= limit,
                 f"longest {max(lengths) if lengths else 0}, shortest {min(lengths) if lengths else 0}, limit {limit}")

    reported = [int(re.search(r"length (\d+)", line)[1]) for line in report_path.read_text().splitlines()
                if line.startswith("chain ")]
    checker.item("chain report agrees", reported == lengths, f"report {len(reported)} chains")


def check_partition(checker, settings, report, design, sizes, chain_report):
    check_utilization(checker, settings, report, design, sizes)
    check_macros(checker, settings, design, sizes)
    check_keepouts(checker, settings, design, sizes)
    check_rows(checker, design)
    check_pins(checker, settings, design)
    check_layers(checker, settings, design, PARTITION_LAYER_LIMIT)
    check_chains(checker, settings, design, chain_report, int(settings["scan_max_length"]))


def check_outline(checker, settings, design):
    dbu = design["dbu"]
    west, south, east, north = design["die"]
    width = (east - west) / dbu
    height = (north - south) / dbu
    planned = (float(settings["die_width"]), float(settings["die_height"]))
    passed = (abs(width - TOP_OUTLINE_RATIO * height) <= 1 / dbu
              and abs(width - planned[0]) <= 1 / dbu and abs(height - planned[1]) <= 1 / dbu)
    checker.item("outline", passed,
                 f"{width:.3f} x {height:.3f} um, ratio {width / height:.4f} against {TOP_OUTLINE_RATIO:.0f}:1, "
                 f"settings {planned[0]:.3f} x {planned[1]:.3f} um")


def check_partition_rows(checker, settings, design, sizes):
    master = settings["partition_master"]
    width = sizes[master][0]
    dbu = design["dbu"]
    partitions = {name: entry for name, entry in design["components"].items() if entry[0] == master}
    columns = int(settings["partition_columns"])
    by_y = {}
    for name, (_, _, x, y, _) in partitions.items():
        by_y.setdefault(y, []).append(name)
    rows = [sorted(by_y[y], key=lambda name: partitions[name][2]) for y in sorted(by_y)]
    labels = ["south"] + ["middle"] * (len(rows) - 2) + ["north"] if len(rows) > 1 else ["south"] * len(rows)
    shaped = (len(partitions) == TOP_PARTITIONS == columns * TOP_PARTITION_ROWS
              and [len(names) for names in rows] == [columns] * TOP_PARTITION_ROWS)
    checker.item("partition rows", shaped,
                 f"{len(partitions)} of {master}, " +
                 ", ".join(f"{len(names)} at y {partitions[names[0]][3] / dbu:.3f}" for names in rows))

    # Check each row's orientation
    for label, names in zip(labels, rows):
        for name in names:
            _, status, x, y, orientation = partitions[name]
            expected = TOP_ROW_ORIENTATIONS.get(label)
            checker.item(f"partition {unescape(name)}", orientation == expected and status in ("FIXED", "FIRM", "PLACED"),
                         f"{ORIENTATIONS.get(orientation, orientation)} ({orientation}) in the {label} row "
                         f"at ({x / dbu:.3f}, {y / dbu:.3f}), {status}")

    # Measure the channels between neighbours in a row
    channels = []
    for label, names in zip(labels, rows):
        gaps = [(partitions[east][2] - partitions[west][2]) / dbu - width for west, east in zip(names, names[1:])]
        channels.append((label, gaps))
    widths = [gap for _, gaps in channels for gap in gaps]
    checker.item("channels between partitions", widths and all(0 < gap <= TOP_CHANNEL_LIMIT_UM for gap in widths),
                 "; ".join(f"{label} " + ", ".join(f"{gap:.3f}" for gap in gaps) for label, gaps in channels) +
                 f" um, at most {TOP_CHANNEL_LIMIT_UM:.0f} um")
    return partitions, rows


def check_partition_keepouts(checker, settings, design, sizes, partitions, rows):
    dbu = design["dbu"]
    keepout = float(settings["pin_keepout"]) * dbu
    width, height = (size * dbu for size in sizes[settings["partition_master"]])
    zones = []
    for names in rows:
        corners = [partitions[name][2:4] for name in names]
        for x, y in corners:
            zones.append((x, y - keepout, x + width, y + height + keepout))
        for (x, y), (x_east, _) in zip(corners, corners[1:]):
            zones.append((x + width, y - keepout, x_east, y + height + keepout))

    def intrudes(left, bottom, right, top):
        return any(left < zone[2] and right > zone[0] and bottom < zone[3] and top > zone[1] for zone in zones)

    cells = []
    for name, (cell, _, x, y, _) in design["components"].items():
        if name in partitions:
            continue
        if intrudes(x, y, x + sizes[cell][0] * dbu, y + sizes[cell][1] * dbu):
            cells.append(unescape(name))
    lines = [(x / dbu, y / dbu) for (x, y, length), site in zip(design["rows"], design["row_sites"])
             if intrudes(x, y, x + length, y + sizes[site][1] * dbu)]
    checker.item("partition keep-outs", not cells and not lines,
                 f"{len(cells)} cells and {len(lines)} rows in a channel or within {settings['pin_keepout']} um "
                 f"of a partition's north or south edge" +
                 (f", first cell {cells[0]}" if cells else "") +
                 (f", first row at ({lines[0][0]:.3f}, {lines[0][1]:.3f})" if lines else ""))


def check_west_edge(checker, settings, design):
    dbu = design["dbu"]
    west, south, _, north = design["die"]
    layers = set(settings["pin_layers"])
    allowed = layers if layers <= set(TOP_PORT_LAYERS) else set()
    placed = 0
    misplaced = []
    for name, (layer, box) in design["pins"].items():
        if name in SUPPLY_PINS:
            continue
        if box is None or box[0] != west or box[1] < south or box[3] > north or layer not in allowed:
            misplaced.append(f"{unescape(name)} on {layer} at {box}")
        else:
            placed += 1
    detail = f"{placed} of {placed + len(misplaced)} at x {west / dbu:.3f} um on {', '.join(sorted(layers))}"
    if not allowed:
        detail += f"; the settings' pin layers are not within {', '.join(TOP_PORT_LAYERS)}"
    checker.item("ports on the west edge", placed and not misplaced,
                 detail + (f"; {misplaced[:3]}" if misplaced else ""))

    layer, box = design["pins"].get("clk", (None, None))
    on_edge = box is not None and box[0] == west and layer in allowed
    checker.item("clk on the west edge", on_edge,
                 f"{layer} at ({box[0] / dbu:.3f}, {(box[1] + box[3]) / 2 / dbu:.3f})" if box else "no clk pin placed")


def check_partition_chains(checker, settings, design, partitions):
    first = int(settings["scan_chains"])
    pins_of = connections_by_instance(design)
    ports = sorted(int(match[1]) for match in (re.fullmatch(r"scan_in\[(\d+)\]", name) for name in design["pins"])
                   if match and int(match[1]) >= first)
    reached = {}
    broken = []
    for chain in ports:
        net = port_net(design, f"scan_in[{chain}]")
        entries = [(instance, unescape(pin)) for reached_net in through_buffers(design, pins_of, net)
                   for instance, pin in design["nets"].get(reached_net, []) if instance in partitions]
        if len(entries) != 1 or not entries[0][1].startswith("scan_in[") or next_flops(design, pins_of, net):
            broken.append(f"scan_in[{chain}] reaches {len(entries)} partition pins")
            continue
        instance, pin = entries[0]
        outputs = {unescape(name): wire for name, wire in pins_of[instance].items()}
        back = outputs.get(pin.replace("scan_in", "scan_out"))
        returns = back is not None and not next_flops(design, pins_of, back) and any(
            ("PIN", f"scan_out[{chain}]") in design["nets"].get(reached_net, [])
            for reached_net in through_buffers(design, pins_of, back))
        if not returns:
            broken.append(f"{unescape(instance)} {pin.replace('scan_in', 'scan_out')} does not reach scan_out[{chain}]")
            continue
        reached.setdefault(instance, []).append(chain)
    counts = sorted({len(chains) for chains in reached.values()})
    checker.item("partition chains pass the top", ports and not broken and set(reached) == set(partitions) and len(counts) == 1,
                 f"scan ports {ports[0] if ports else '-'} to {ports[-1] if ports else '-'} reach {len(reached)} partitions, "
                 f"{' or '.join(str(count) for count in counts)} chains each, no top flop between" +
                 (f"; {broken[:3]}" if broken else ""))


def check_top(checker, settings, report, design, sizes, chain_report):
    print(f"NOTE top cells at the floorplan: {report['utilization']} of the core beside the partitions, "
          f"{report['strip_utilization']} of the strip; no target at the top", flush=True)
    check_outline(checker, settings, design)
    partitions, rows = check_partition_rows(checker, settings, design, sizes)
    check_partition_keepouts(checker, settings, design, sizes, partitions, rows)
    check_west_edge(checker, settings, design)
    check_layers(checker, settings, design, TOP_LAYER_LIMIT)
    checker.item("chain limit of the flow", int(settings["scan_max_length"]) <= TOP_CHAIN_LIMIT,
                 f"scan_max_length {settings['scan_max_length']}, at most {TOP_CHAIN_LIMIT}")
    check_chains(checker, settings, design, chain_report, TOP_CHAIN_LIMIT)
    check_partition_chains(checker, settings, design, partitions)


LEVELS = {"lds_bank_group": check_partition, "taurage_lds": check_top}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--settings", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path, help="floorplan report of the flow")
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="scan chain report of the flow")
    parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    options = parser.parse_args()

    for path in (options.settings, options.report, options.chains, options.def_file, *options.lef):
        if not path.is_file():
            sys.exit(f"FAIL {path} does not exist")

    print(f"check_floorplan: reading {options.def_file} against the targets of {options.level}", flush=True)
    checker = Checker()
    try:
        settings = read_settings(options.settings)
        report = read_report(options.report)
        sizes = read_lef_sizes(options.lef)
        design = read_def(options.def_file)
        if design["name"] != options.level:
            raise Unreadable(f"the DEF holds {design['name']}, not {options.level}")
        LEVELS[options.level](checker, settings, report, design, sizes, options.chains)
    except Unreadable as error:
        sys.exit(f"FAIL check_floorplan: {error}")

    if checker.failures:
        print(f"check_floorplan: {checker.failures} items failed")
        sys.exit(1)
    print("check_floorplan: all items passed")


if __name__ == "__main__":
    main()
