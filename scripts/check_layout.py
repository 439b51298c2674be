#!/usr/bin/env python3
"""Layout check against the floorplan and scan targets"""

import argparse
import fnmatch
import math
import re
import sys
import tomllib

UPRIGHT = {"N", "S", "FN", "FS"}


def read_settings(path):
    text = open(path).read()
    settings = {}
    position = 0
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        if match.start() < position:
            continue
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end]
            position = end
        else:
            settings[match.group(1)] = text[start:text.index("\n", start)].strip()
    return settings


def tcl_list(text):
    words = []
    depth = 0
    word = ""
    for character in text:
        if character == "{":
            if depth:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                word += character
        elif character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def pin_sides(settings):
    sides = {
        "north": tuple(tcl_list(settings["north_pins"])[0::2]),
        "south": tuple(tcl_list(settings["south_pins"])[0::2]),
        "west": tuple(tcl_list(settings["west_pins"])),
    }
    return sides


def read_record(path):
    record = {}
    for line in open(path):
        words = line.split()
        if words:
            record[words[0]] = [float(word) for word in words[1:]]
    return record


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}, "block": False, "edge": None}
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                masters[name]["block"] = True
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "RECT" and masters[name]["edge"] is None:
                if masters[name]["pins"].get(pin) in ("INPUT", "OUTPUT"):
                    masters[name]["edge"] = "west" if float(words[1]) == 0.0 else "east"
            elif name and words[:2] == ["END", pin]:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": 1000.0, "straps": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = [value / design["units"] for value in numbers]
        elif re.search(r"\bM5 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (?:\*|\1) -?\d+ \)", stripped):
            width, x = re.search(r"\bM5 (\d+) \+ SHAPE STRIPE \( (-?\d+)", stripped).groups()
            design["straps"].append(((int(x) - int(width) / 2) / design["units"], (int(x) + int(width) / 2) / design["units"]))
        elif re.match(r"(COMPONENTS|PINS|NETS) \d+", stripped):
            section = stripped.split()[0]
            statement = ""
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement, design["units"])
                statement = ""
    return design


def parse_statement(design, section, text, units):
    name = text.split()[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        master = text.split()[2]
        place = None
        if match:
            place = (match.group(1), float(match.group(2)) / units, float(match.group(3)) / units, match.group(4))
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS":
        if "+ SPECIAL" in text:
            return
        layer = re.search(r"\+ LAYER (\w+)", text)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "net": re.search(r"\+ NET (\S+)", text).group(1),
            "direction": re.search(r"\+ DIRECTION (\w+)", text).group(1),
        }
    elif section == "NETS":
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)


def layer_number(layer):
    return int(layer[1:])


class Checker:
    def __init__(self):
        self.misses = 0
        self.listed = 0

    def report(self, name, ok, detail, listed=False):
        status = "ok  " if ok else "LIST" if listed else "MISS"
        print(f"check: {name:<14} {status} {detail}")
        if not ok and listed:
            self.listed += 1
        elif not ok:
            self.misses += 1

    def note(self, name, detail):
        print(f"check: {name:<14} info {detail}")


def macro_box(component, masters):
    _, x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    return (x, y, x + width, y + height)


def read_pending(path):
    rows = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            rows.add(words[0])
    return rows


def check_utilization(checker, design, masters, settings, floorplan, pending, fixed_core):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = floorplan["core_box_um"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = die_width / die_height
    site_width = floorplan["site_um"][0]
    target = float(settings["target_utilization"])
    checker.report("outline", abs(die_width - float(settings["die_aspect"]) * die_height) < site_width and die_width > die_height,
                   f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}, long edges north and south")

    # Compare each margin with the one derived for its edge, the east one taking what whole sites leave
    south, north = core[1] - die[1], die[3] - core[3]
    west, east = core[0] - die[0], die[2] - core[2]
    least = [float(settings[f"{edge}_margin"]) for edge in ("south", "north", "west", "east")]
    exact = all(abs(measured - wanted) < 1e-4 for measured, wanted in zip((south, north, west), least))
    checker.report("margins", exact and least[3] - 1e-4 <= east < least[3] + site_width - 1e-4,
                   f"south {south:.3f}, north {north:.3f}, west {west:.3f}, east {east:.3f} um, "
                   f"derived {least[0]:.3f}, {least[1]:.3f}, {least[2]:.3f}, {least[3]:.3f} um")

    # The core is the larger of the sized core and the bank column, so it may not exceed either
    needed = (floorplan["cell_area_um2"][0] + floorplan["macro_area_um2"][0]) / target
    rows = floorplan["core_rows"][0]
    row_height = floorplan["core_um"][1] / rows
    sized_rows = math.ceil(max(floorplan["sized_core_height_um"][0], floorplan["bank_height_um"][0]) / row_height - 1e-6)
    checker.report("core rows", rows == sized_rows,
                   f"{rows:.0f} rows, sizing rule gives {sized_rows} for {needed:.0f} um2 at {target:.0%}")

    # Judge the starting utilization against its target within half a point. A miss is listed only where no core
    # of the die's aspect over the bank reaches the target, or where the chip fixes the core, and the pending rows
    # name it
    start = floorplan["utilization"][0]
    bound = floorplan["utilization_bound"][0]
    unreachable = (bound < target - 0.005 and start <= bound + 1e-4) or fixed_core
    checker.report("start util", abs(start - target) <= 0.005,
                   f"{start:.1%} of the core at the floorplan, target {target:.0%}, at most {bound:.1%} at "
                   f"{float(settings['die_aspect']):.0f}:1 over the bank"
                   + (", the core fixed by the chip" if fixed_core else "")
                   + ("; listed pending row start_utilization" if unreachable and "start_utilization" in pending
                      else "; not a listed pending row" if unreachable else "; reachable, so not a listed miss"),
                   listed=unreachable and "start_utilization" in pending)

    # Report the placed utilization without a bound, because the global route's overflow judges routability
    used = 0.0
    for component in design["components"].values():
        size = masters.get(component["master"], {}).get("size")
        if size and not component["master"].startswith(("FILLER", "DECAP")):
            used += size[0] * size[1]
    checker.note("placed util", f"{used / core_area:.1%} of the core after placement, bound by no figure; "
                 "the global route's overflow judges routability")


def check_macros(checker, design, masters, settings, core):
    halo = float(settings["macro_halo"])
    least = float(settings["least_channel"])
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("block")}
    boxes = {name: macro_box(component, masters) for name, component in macros.items()}

    layout = tcl_list(settings["centre_layout"])
    planned = [name for kind, name in zip(layout[0::3], layout[1::3]) if kind != "zone"]
    turned = [name for name, component in macros.items() if component["place"][3] not in UPRIGHT]
    missing = [name for name in planned if name.replace("\\", "") not in {macro.replace("\\", "") for macro in macros}]
    checker.report("orientation", not turned and not missing and len(macros) == len(planned),
                   f"{len(macros)} macros upright" if not turned and not missing else f"turned {turned}, missing {missing}")

    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    unfixed = [name for name, component in macros.items() if component["place"][0] not in ("FIXED", "FIRM")]
    checker.report("macro place", not outside and not unfixed,
                   "inside the core and fixed" if not outside and not unfixed else f"outside {outside} unfixed {unfixed}")

    # Neighbours that share rows must leave a channel wide enough for taps on both wells
    narrow = []
    facing = []
    for name, box in boxes.items():
        orientation = macros[name]["place"][3]
        pin_edge = masters[macros[name]["master"]]["edge"]
        if orientation in ("FN", "S"):
            pin_edge = "east" if pin_edge == "west" else "west"
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            gap = other_box[0] - box[2] if other_box[0] >= box[2] else box[0] - other_box[2]
            if gap < 0:
                narrow.append(f"{name}/{other} overlap")
            elif gap < least:
                narrow.append(f"{name}/{other} {gap:.2f} um")
            if (pin_edge == "east" and other_box[0] >= box[2] and gap < least) or \
               (pin_edge == "west" and other_box[2] <= box[0] and gap < least):
                facing.append(name)
        if pin_edge == "west" and box[0] - least < core[0] - 1e-6:
            facing.append(name)
        if pin_edge == "east" and box[2] + least > core[2] + 1e-6:
            facing.append(name)
    checker.report("channels", not narrow, f"every channel at least {least} um" if not narrow else "; ".join(sorted(set(narrow))))
    checker.report("pin edges", not facing, "every bank's pin edge faces a channel" if not facing else f"blocked: {sorted(set(facing))}")

    # No cell may sit in a macro or its halo
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["place"] is None:
            continue
        size = masters.get(component["master"], {}).get("size")
        if not size:
            continue
        _, x, y, _ = component["place"]
        for macro, box in boxes.items():
            if x < box[2] + halo - 1e-6 and x + size[0] > box[0] - halo + 1e-6 and y < box[3] + halo - 1e-6 and y + size[1] > box[1] - halo + 1e-6:
                intruders.append(f"{name} in {macro}")
                break
    checker.report("keep-outs", not intruders,
                   f"no cell within {halo} um of a macro" if not intruders else f"{len(intruders)} cells, such as {intruders[0]}")
    return boxes


def check_pins(checker, design, boxes, settings, limits):
    die = design["die"]
    top = layer_number(limits["routing"]["top_layer"])
    sides = pin_sides(settings)
    wrong = []
    over_bank = []
    high = []
    for name, pin in design["pins"].items():
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        edge = "west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else "south" if y <= die[1] + 0.5 else "north"
        wanted = next((side for side, prefixes in sides.items() if name.startswith(prefixes)), None)
        if wanted != edge:
            wrong.append(f"{name} on {edge}, not {wanted}")
        if edge in ("north", "south") and any(box[0] <= x <= box[2] for box in boxes.values()):
            over_bank.append(name)
        if pin["layer"] and layer_number(pin["layer"]) > top:
            high.append(name)
    checker.report("pin sides", not wrong, f"{len(design['pins'])} pins on their edges" if not wrong else "; ".join(wrong[:5]))
    checker.report("pins off banks", not over_bank, "no north or south pin over a bank" if not over_bank else ", ".join(over_bank[:5]))
    # Keep north and south pins a track pitch clear of the M5 straps, whose ends lie too near them to turn round
    clear = 0.012 + 0.048
    on_straps = [name for name, pin in design["pins"].items() if pin["location"] is not None and pin["layer"] == "M5"
                 and any(pin["location"][0] + clear > low + 1e-6 and pin["location"][0] - clear < high - 1e-6
                         for low, high in design["straps"])]
    checker.report("pin straps", bool(design["straps"]) and not on_straps,
                   f"every M5 pin a track pitch clear of the {len(design['straps'])} M5 straps" if design["straps"] and not on_straps
                   else "no M5 strap read" if not design["straps"] else f"{len(on_straps)} pins, such as {on_straps[0]}")
    checker.report("pin layers", not high, f"every pin at or below M{top}" if not high else ", ".join(high[:5]))


def check_pin_zones(checker, design, settings, zones):
    # Count each stream's pins over its zones, against shares that follow the zones' lengths
    uneven = []
    for side in ("north_pins", "south_pins"):
        words = tcl_list(settings[side])
        for prefix, zone_list in zip(words[0::2], words[1::2]):
            names = tcl_list(zone_list)
            spans = [zones[name] for name in names]
            total = sum(end - start for start, end in spans)
            places = [pin["location"][0] for name, pin in design["pins"].items()
                      if name.startswith(prefix) and pin["location"] is not None]
            for name, (start, end) in zip(names, spans):
                count = sum(1 for x in places if start <= x <= end)
                expected = len(places) * (end - start) / total
                if abs(count - expected) > 1.5:
                    uneven.append(f"{prefix} has {count} pins over {name}, not {expected:.0f}")
    checker.report("pin zones", not uneven, "every stream's pins spread over its zones" if not uneven else "; ".join(uneven[:4]))


def check_layers(checker, settings, limits):
    top = layer_number(limits["routing"]["top_layer"])
    faults = []
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if layer_number(high) > top:
            faults.append(f"{key} reaches {high}")
        if layer_number(low) < 2:
            faults.append(f"{key} starts on {low}")
    checker.report("routing layers", not faults,
                   f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, top M{top}" if not faults else "; ".join(faults))


def check_lanes(checker, design, settings, zones):
    pattern = re.compile(settings["lane_pattern"])
    least_share = float(settings["lane_share"])
    inside = {}
    total = {}
    for name, component in design["components"].items():
        match = pattern.search(name)
        if not match or component["place"] is None:
            continue
        lane = int(match.group(1))
        span = zones.get(f"lane_{lane}")
        if not span:
            continue
        total[lane] = total.get(lane, 0) + 1
        if span[0] - 1.0 <= component["place"][1] <= span[1] + 1.0:
            inside[lane] = inside.get(lane, 0) + 1
    shares = {lane: inside.get(lane, 0) / count for lane, count in total.items()}
    lanes = int(zones["lanes"][0])
    low = [f"lane {lane} {share:.0%}" for lane, share in sorted(shares.items()) if share < least_share]
    checker.report("lane strips", len(shares) == lanes and not low,
                   f"{lanes} lanes, least share in own strip {min(shares.values(), default=0):.0%}" if not low else "; ".join(low))


def repeater_pins(masters):
    # Buffers, inverters and delay cells that repair may put on a chain or a clock, as their input and output pin
    repeaters = {}
    for name, master in masters.items():
        inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
        outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and not master["block"] and not name.startswith(("DFF", "SDF", "DLL", "DHL", "ICG")):
            repeaters[name] = (inputs[0], outputs[0])
    return repeaters


def trace_chains(design, masters, settings):
    repeaters = repeater_pins(masters)
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads.setdefault(net, []).append((instance, pin))
                continue
            master = design["components"].get(instance, {}).get("master")
            if masters.get(master, {}).get("pins", {}).get(pin) == "INPUT":
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def follow(net, seen):
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    yield ("port", pin, None)
                continue
            master = design["components"][instance]["master"]
            if master.startswith("SDF") and pin == "SI":
                yield ("flop", instance, net_of.get((instance, "QN")))
            elif master.startswith("DLL") and pin == "D":
                yield ("latch", instance, net_of.get((instance, "Q")))
            elif master in repeaters and pin == repeaters[master][0] and instance not in seen:
                seen.add(instance)
                output = net_of.get((instance, repeaters[master][1]))
                if output:
                    yield from follow(output, seen)

    chains = {}
    chain_count = int(settings["scan_chains"])
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        elements = []
        end = None
        seen = set()
        while net and len(elements) < 200000:
            steps = [step for step in follow(net, seen)]
            if len(steps) != 1:
                end = f"{len(steps)} successors" if steps else "open"
                break
            kind, name, net = steps[0]
            if kind == "port":
                end = name
                break
            elements.append((kind, name))
        chains[index] = (elements, end)
    return chains


def clock_domains(design, masters):
    repeaters = repeater_pins(masters)
    drivers = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif masters.get(design["components"].get(instance, {}).get("master"), {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)

    def source(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = design["components"][instance]["master"]
            if master.startswith("ICG"):
                net = net_of.get((instance, "CLK"))
            elif master in repeaters:
                net = net_of.get((instance, repeaters[master][0]))
            else:
                return None
        return None

    return lambda instance: source(net_of.get((instance, "CLK")))


def check_flavours(checker, design, settings):
    counts = {"R": 0, "L": 0, "SL": 0}
    for component in design["components"].values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", component["master"])
        if match and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    limit = float(settings["slvt_share_limit"])
    checker.report("slvt share", share <= limit, f"{counts['SL']} of {total} cells SLVT ({share:.1%}, at most {limit:.0%}), {counts['L']} LVT")


def check_chains(checker, design, masters, settings):
    chains = trace_chains(design, masters, settings)
    domain_of = clock_domains(design, masters)
    chain_count = int(settings["scan_chains"])
    balance = float(settings["scan_balance"])
    first_stage = settings["first_stage_pattern"]
    spares = settings["spare_pattern"]
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF") and not fnmatch.fnmatchcase(name, spares)}
    plain_flops = [name for name, component in design["components"].items()
                   if component["master"].startswith("DFF")]
    broken = []
    lengths = []
    stitched = set()
    bad_ends = []
    latches = 0
    unlocked = []
    for index, (elements, end) in sorted(chains.items()):
        flops = [name for kind, name in elements if kind == "flop"]
        latches += sum(1 for kind, _ in elements if kind == "latch")
        previous = None
        for position, (kind, name) in enumerate(elements):
            if kind != "flop":
                continue
            domain = domain_of(name)
            if previous and domain != previous and elements[position - 1][0] != "latch":
                unlocked.append(f"chain {index} at {name}")
            previous = domain
        if end != f"scan_out[{index}]":
            broken.append(f"chain {index} ends at {end}")
        if flops and fnmatch.fnmatch(flops[-1], first_stage):
            bad_ends.append(f"chain {index} ends on {flops[-1]}")
        lengths.append(len(flops))
        stitched.update(flops)
    missing = scan_flops - stitched
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    checker.report("scan flops", not plain_flops, f"{len(scan_flops)} scan flops, no plain flop" if not plain_flops else f"{len(plain_flops)} plain flops")
    checker.report("chains", not broken and not missing and len(chains) == chain_count,
                   f"{chain_count} chains from scan_in to scan_out hold every scan flop" if not broken and not missing
                   else "; ".join(broken[:4] + ([f"{len(missing)} flops on no chain"] if missing else [])))
    checker.report("balance", spread <= balance, f"{min(lengths)} to {max(lengths)} flops, spread {spread:.1%} of at most {balance:.0%}")
    checker.report("chain ends", not bad_ends, "no chain ends on a synchronizer's first stage" if not bad_ends else "; ".join(bad_ends))
    checker.report("lockup", not unlocked,
                   f"{latches} lockup latch, every change of clock behind one" if not unlocked else "; ".join(unlocked[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--zones", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--pending", required=True, help="the project's pending rows")
    parser.add_argument("--fixed-core", action="store_true", help="the floorplan takes its die and core from the chip")
    arguments = parser.parse_args()

    print(f"check: reading {arguments.def_file}")
    settings = read_settings(arguments.settings)
    floorplan = read_record(arguments.floorplan)
    zones = read_record(arguments.zones)
    limits = tomllib.load(open(arguments.limits, "rb"))
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)

    checker = Checker()
    check_utilization(checker, design, masters, settings, floorplan, read_pending(arguments.pending),
                      arguments.fixed_core)
    boxes = check_macros(checker, design, masters, settings, floorplan["core_box_um"])
    check_pins(checker, design, boxes, settings, limits)
    check_pin_zones(checker, design, settings, zones)
    check_layers(checker, settings, limits)
    check_lanes(checker, design, settings, zones)
    check_flavours(checker, design, settings)
    check_chains(checker, design, masters, settings)
    if checker.misses:
        print(f"check: FAIL, {checker.misses} misses")
        return 1
    print(f"check: PASS, {checker.listed} listed miss{'es' if checker.listed > 1 else ''}" if checker.listed else "check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
