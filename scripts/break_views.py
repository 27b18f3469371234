#!/usr/bin/env python3
# Broken copies of the hand-off views for the checks' self-test
import argparse
import re
import shutil
import sys
from pathlib import Path

SPEF_SCALE = 1.3
INPUT_DELAY_SHIFT = 200.0
ARC_SHIFT = 20.0
PIN_SHIFT = 1.0
MOVED_PIN = "part_valid"
SHIFTED_ARC_PIN = "cand_ready"
DROPPED_ARC_PIN = "scan_in[3]"
SHIFTED_RESET_PIN = "rst_n"

# An M7 obstruction over tracks 0 to 15 of the second group of 48
RESERVED_OBSTRUCTION = "     RECT  3.072 0 4.096 10 ;\n"


class BreakError(Exception):
    pass


def folder_with_links(source, target, replaced):
    """A copy of a views folder that links every file but those to be replaced"""
    target.mkdir(parents=True)
    for path in sorted(source.iterdir()):
        if path.is_file() and path.name not in replaced:
            (target / path.name).symlink_to(path.resolve())
    return target


def scale_spef(source, target):
    """Every capacitance of the extraction scaled up"""
    section = None
    count = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*D_NET"):
                section = None
            fields = line.split()
            if line.startswith("*D_NET") and len(fields) == 3:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * SPEF_SCALE:g}\n"
            elif section == "cap" and len(fields) in (3, 4) and fields[0].isdigit():
                fields[-1] = f"{float(fields[-1]) * SPEF_SCALE:g}"
                line = " ".join(fields) + "\n"
                count += 1
            out.write(line)
    if count == 0:
        raise BreakError(f"no capacitance in {source}")
    return f"{count} capacitances scaled by {SPEF_SCALE}"


def drop_net(source, target):
    """The extraction without the first net that has more than one connection"""
    dropped = None
    block = []
    names = {}
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            if block:
                block.append(line)
                if line.startswith("*END"):
                    connections = sum(1 for text in block if text.startswith("*I ") or text.startswith("*P "))
                    if dropped is None and connections > 2:
                        dropped = block[0].split()[1]
                    else:
                        out.writelines(block)
                    block = []
                continue
            if line.startswith("*D_NET"):
                block = [line]
                continue
            out.write(line)
    if dropped is None:
        raise BreakError(f"no net with loads in {source}")
    return f"net {names.get(dropped, dropped)} dropped"


def drop_derates(source, target):
    text = Path(source).read_text()
    lines = [line for line in text.splitlines(keepends=True) if not line.startswith("set_timing_derate")]
    if len(lines) == len(text.splitlines()):
        raise BreakError(f"no derate in {source}")
    Path(target).write_text("".join(lines))
    return f"{len(text.splitlines()) - len(lines)} derates removed"


def shift_input_delays(source, target):
    count = 0

    def shift(match):
        nonlocal count
        count += 1
        return f"set_input_delay {float(match.group(1)) + INPUT_DELAY_SHIFT:.4f} {match.group(2)}"

    text = re.sub(r"^set_input_delay (\S+) (.*-max .*)$", shift, Path(source).read_text(), flags=re.M)
    if count == 0:
        raise BreakError(f"no maximum input delay in {source}")
    Path(target).write_text(text)
    return f"{count} maximum input delays raised by {INPUT_DELAY_SHIFT:g} ps"


def swap_reference_pin(source, target):
    """The FF constraints with the reference register that the SS constraints count from"""
    def references(path):
        return set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", Path(path).read_text()))

    slow = Path(str(source).replace("_ff.sdc", "_ss.sdc"))
    fast_pins, slow_pins = references(source), references(slow)
    if len(fast_pins) != 1 or len(slow_pins) != 1:
        raise BreakError(f"expected one reference pin in {source} and in {slow}: {fast_pins}, {slow_pins}")
    fast_pin, slow_pin = fast_pins.pop(), slow_pins.pop()
    if fast_pin == slow_pin:
        raise BreakError(f"{source} and {slow} count from the same register {fast_pin}")
    text = Path(source).read_text()
    Path(target).write_text(text.replace(f"{{{fast_pin}}}", f"{{{slow_pin}}}"))
    return f"reference pin {fast_pin} replaced by the SS constraints' {slow_pin}"


def edit_timing_groups(source, target, pin_name, edit):
    """The Liberty view with each timing group of one pin passed through edit, which returns the new
    text or None to drop the group; the count of groups that edit changed"""
    lines = Path(source).read_text().splitlines(keepends=True)
    out = []
    pin = None
    group = []
    changed = 0
    for line in lines:
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        if pin == pin_name and re.match(r"\s*timing\(\)", line):
            group = [line]
            continue
        if group:
            group.append(line)
            if line.strip() == "}" and group[-2].strip() == "}":
                text = "".join(group)
                edited = edit(text, changed)
                if edited != text:
                    changed += 1
                if edited is not None:
                    out.append(edited)
                group = []
            continue
        out.append(line)
    Path(target).write_text("".join(out))
    return changed


def raise_tables(text, groups):
    """Every value of the named tables in a timing group raised by ARC_SHIFT"""
    return re.sub(r"((?:%s)\(\w+\) \{\s*values\()([^)]*)\)" % "|".join(groups),
                  lambda m: m.group(1) + re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                                                lambda n: f"{float(n.group(0)) + ARC_SHIFT:g}", m.group(2)) + ")",
                  text)


def shift_arc(source, target):
    """The late clock-to-output tables of one output raised"""
    def edit(text, changed):
        if "sdf_cond" not in text and "rising_edge" in text and not changed:
            return raise_tables(text, ["cell_rise", "cell_fall"])
        return text

    if not edit_timing_groups(source, target, SHIFTED_ARC_PIN, edit):
        raise BreakError(f"no late clock-to-output arc of {SHIFTED_ARC_PIN} in {source}")
    return f"late clock-to-output of {SHIFTED_ARC_PIN} raised by {ARC_SHIFT:g} ps"


def drop_scan_arcs(source, target):
    """Every setup and hold arc of one scan input removed"""
    count = edit_timing_groups(source, target, DROPPED_ARC_PIN, lambda text, changed: None)
    if not count:
        raise BreakError(f"no arc of {DROPPED_ARC_PIN} in {source}")
    return f"{count} arcs of {DROPPED_ARC_PIN} removed"


def shift_reset_arc(source, target):
    """The release check of one reset raised"""
    def edit(text, changed):
        if "setup_rising" in text:
            return raise_tables(text, ["rise_constraint", "fall_constraint"])
        return text

    if not edit_timing_groups(source, target, SHIFTED_RESET_PIN, edit):
        raise BreakError(f"no setup arc of {SHIFTED_RESET_PIN} in {source}")
    return f"setup arc of {SHIFTED_RESET_PIN} raised by {ARC_SHIFT:g} ps"


def move_pin(source, target):
    lines = Path(source).read_text().splitlines(keepends=True)
    inside = False
    moved = False
    for number, line in enumerate(lines):
        if line.strip() == f"PIN {MOVED_PIN}":
            inside = True
        elif inside and line.split()[:1] == ["RECT"] and not moved:
            words = line.split()
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            lines[number] = f"        RECT  {x1 + PIN_SHIFT:.3f} {y1:.3f} {x2 + PIN_SHIFT:.3f} {y2:.3f} ;\n"
            moved = True
        elif line.strip() == f"END {MOVED_PIN}":
            inside = False
    if not moved:
        raise BreakError(f"no pin {MOVED_PIN} in {source}")
    Path(target).write_text("".join(lines))
    return f"pin {MOVED_PIN} moved {PIN_SHIFT:g} um east"


def block_reserved_track(source, target):
    lines = Path(source).read_text().splitlines(keepends=True)
    inside = False
    for number, line in enumerate(lines):
        if line.strip() == "OBS":
            inside = True
        elif inside and line.split()[:2] == ["LAYER", "M7"]:
            lines.insert(number + 1, RESERVED_OBSTRUCTION)
            Path(target).write_text("".join(lines))
            return "M7 obstruction added over reserved tracks 48 to 63"
    raise BreakError(f"no M7 obstruction in {source}")


CASES = {
    "spef_scaled": ("iso_tile", "iso_tile.spef", scale_spef),
    "spef_dropped_net": ("iso_tile", "iso_tile.spef", drop_net),
    "sdc_no_derates": ("iso_tile", "iso_tile_func_ss.sdc", drop_derates),
    "sdc_input_delay": ("iso_tile", "iso_tile_func_ss.sdc", shift_input_delays),
    "sdc_reference_pin": ("iso_tile", "iso_tile_func_ff.sdc", swap_reference_pin),
    "liberty_shifted_arc": ("iso_top", "iso_top_ss.lib", shift_arc),
    "liberty_scan_arc_removed": ("iso_top", "iso_top_ss.lib", drop_scan_arcs),
    "liberty_reset_arc_shifted": ("iso_top", "iso_top_ss.lib", shift_reset_arc),
    "lef_moved_pin": ("iso_top", "iso_top.lef", move_pin),
    "lef_reserved_track": ("iso_top", "iso_top.lef", block_reserved_track),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder with a folder for each level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    try:
        for case, (level, name, breaker) in CASES.items():
            source = Path(args.views) / level
            if not (source / name).exists():
                raise BreakError(f"missing {source / name}")
            folder = folder_with_links(source, out / case, {name})
            print(f"break_views: {case}: {breaker(source / name, folder / name)} in {folder / name}", flush=True)
    except (BreakError, OSError, ValueError) as error:
        print(f"break_views: error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
