#!/usr/bin/env python3
"""Kit DRC of the start and of the tool's result where the tool drew, compared rule by rule."""

import argparse
import collections
import concurrent.futures
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# GDS layer numbers of the routing and cut layers, by the names the change list uses
ASAP7_LAYERS = {"M1": 19, "M2": 20, "V1": 21, **{f"M{n}": 10 * n for n in range(3, 10)},
                **{f"V{n}": 10 * n + 5 for n in range(2, 10)}}
IHP_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
              "TopMetal2": 134, "Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}

KITS = {
    "asap7": {"layers": ASAP7_LAYERS, "drawing": 0, "pin": 251,
              "deck": "{FLOW_HOME}/platforms/asap7/drc/asap7.lydrc"},
    "ihp-sg13g2": {"layers": IHP_LAYERS, "drawing": 0,
                   "deck": "{PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"},
}

# Distances of the ASAP7 flow deck, in um. No rule that reads a routing or cut layer looks further than
# 2 um (M8.W.5 and M9.W.5 shrink by 1 um twice; on M4 to M7 the widest reach is the 0.64 um opening of
# M*.W.2). The halo must be larger, so that a cut edge never makes or hides a marker in the window's core.
REACH_UM = 2.0
HALO_UM = 3.0
WINDOW_UM = 20.0
END_MARK = "DRC WINDOW DECK FINISHED"


class CannotCheck(Exception):
    pass


def log(message):
    print(message, flush=True)


# Change list

def read_changes(path, layers):
    """Shapes as (line, kind, layer, DBox of the strap or of each cut) in um."""
    units, shapes, count = None, [], None
    option = re.compile(r"-(\w+)\s+(\{[^}]*\}|\S+)")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if match := re.search(r"\bunits\s+(\d+)", text):
            units = int(match.group(1))
        if not text.startswith("gridpatch::"):
            continue
        command = text.split()[0]
        if command == "gridpatch::header":
            continue
        options = {key: value.strip("{}").split() for key, value in option.findall(text)}
        if command == "gridpatch::trailer":
            count = int(options["count"][0])
            continue
        if command not in ("gridpatch::strap", "gridpatch::via") or "rect" not in options:
            raise CannotCheck(f"{path}:{number}: cannot read '{text}'")
        if units is None:
            raise CannotCheck(f"{path}: no 'units' in the header before line {number}")
        layer = options.get("layer" if command == "gridpatch::strap" else "cut", [""])[0]
        if layer not in layers:
            raise CannotCheck(f"{path}:{number}: layer '{layer}' is not a layer of this kit")
        left, bottom, right, top = (int(value) / units for value in options["rect"])
        if command == "gridpatch::strap":
            shapes.append((number, "strap", layer, [db.DBox(left, bottom, right, top)]))
            continue
        rows, columns = (int(value) for value in options["array"][:2])
        width, height, pitch_x, pitch_y = (int(value) / units for value in options["array"][2:6])
        cuts = [db.DBox(left + column * pitch_x, bottom + row * pitch_y,
                        left + column * pitch_x + width, bottom + row * pitch_y + height)
                for row in range(rows) for column in range(columns)]
        if not cuts or cuts[-1].right > right + 1e-6 or cuts[-1].top > top + 1e-6:
            raise CannotCheck(f"{path}:{number}: the cut array does not fit its rectangle")
        shapes.append((number, "via", layer, cuts))
    if count is None:
        raise CannotCheck(f"{path}: no trailer, so the list may be cut short")
    if count != len(shapes):
        raise CannotCheck(f"{path}: the trailer counts {count} shapes, the list holds {len(shapes)}")
    return shapes


# Layouts

def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotCheck(f"{path} holds {len(tops)} top cells")
    return layout


def region(layout, layer, datatype, store=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = layout.top_cell().begin_shapes_rec(index)
    return db.Region(shapes, store) if store else db.Region(shapes)


def check_changes_drawn(result, shapes, kit):
    """Every strap, pad and cut of the list must be in the result's layout."""
    missing = []
    by_layer = collections.defaultdict(list)
    for shape in shapes:
        by_layer[shape[2]].append(shape)
    for layer, listed in sorted(by_layer.items()):
        metal = region(result, kit["layers"][layer], kit["drawing"])
        metal.merge()
        for number, kind, _, boxes in listed:
            for box in boxes:
                outside = db.Region(box.to_itype(result.dbu)) - metal
                if not outside.is_empty():
                    missing.append(f"line {number} ({kind} on {layer} at {box})")
                    break
    if missing:
        raise CannotCheck(f"{len(missing)} shapes of the change list are not in the result's layout, "
                          f"first {missing[0]}; the files do not belong together")


def differences(start, result):
    """{(layer, datatype): flat Region} of every layer on which the two layouts differ."""
    if start.dbu != result.dbu:
        raise CannotCheck(f"the layouts' units differ ({start.dbu} and {result.dbu} um)")
    if start.top_cell().name != result.top_cell().name:
        raise CannotCheck(f"the top cells differ ({start.top_cell().name} and {result.top_cell().name})")
    if start.top_cell().bbox() != result.top_cell().bbox():
        log(f"note: the outlines differ ({start.top_cell().dbbox()} and {result.top_cell().dbbox()})")
    infos = {(layout.get_info(index).layer, layout.get_info(index).datatype)
             for layout in (start, result) for index in layout.layer_indexes()}
    # Hierarchical XOR, because the flat one takes minutes on the device layers
    store = db.DeepShapeStore()
    found = {}
    for layer, datatype in sorted(infos):
        difference = region(start, layer, datatype, store) ^ region(result, layer, datatype, store)
        if not difference.is_empty():
            found[layer, datatype] = db.Region()
            found[layer, datatype].insert(difference)
    return found


# Windows

def tiling(outline, size):
    columns, rows = (max(1, math.ceil(extent / size - 1e-9)) for extent in (outline.width(), outline.height()))
    return {(column, row): db.DBox(outline.left + column * size, outline.bottom + row * size,
                                   min(outline.right, outline.left + (column + 1) * size),
                                   min(outline.top, outline.bottom + (row + 1) * size))
            for column in range(columns) for row in range(rows)}


def window_name(key):
    return f"x{key[0]:02d}y{key[1]:02d}"


def windows_near(tiles, size, boxes, reach):
    """Keys of the tiles that touch a box grown by reach."""
    chosen = set()
    origin = tiles[0, 0]
    for box in boxes:
        grown = box.enlarged(reach, reach)
        columns = range(math.floor((grown.left - origin.left) / size) - 1,
                        math.floor((grown.right - origin.left) / size) + 2)
        rows = range(math.floor((grown.bottom - origin.bottom) / size) - 1,
                     math.floor((grown.top - origin.bottom) / size) + 2)
        chosen.update(key for key in ((column, row) for column in columns for row in rows)
                      if key in tiles and tiles[key].touches(grown))
    return sorted(chosen)


def cut(layout, zone, path, kit):
    """The zone's shapes, flat and clipped, with pin shapes merged into the drawing of their layer."""
    part = db.Layout()
    part.dbu = layout.dbu
    top = part.create_cell(layout.top_cell().name)
    box = zone.to_itype(layout.dbu)
    clip = db.Region(box)
    metal = set(kit["layers"].values())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == kit["drawing"] or (info.datatype == kit["pin"] and info.layer in metal):
            shapes = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) & clip
            top.shapes(part.layer(info.layer, kit["drawing"])).insert(shapes)
    part.write(str(path))


# Deck runs

def flow_deck(source, folder, threads):
    """Run-time copy of the flow's deck with its thread count set; the rules are as the flow runs them."""
    text = Path(source).read_text()
    if source.endswith(".lydrc"):
        match = re.search(r"<text>(.*)</text>", text, re.S)
        if not match:
            raise CannotCheck(f"{source} holds no deck text")
        text = match.group(1).replace("&lt;", "<").replace("&gt;", ">").replace("&quot;", '"') \
            .replace("&apos;", "'").replace("&amp;", "&")
    if not re.search(r"^threads\(\d+\)", text, re.M):
        raise CannotCheck(f"{source} sets no thread count, so it is not the deck this script knows")
    text = re.sub(r"^threads\(\d+\)", f"threads({threads})", text, flags=re.M)
    deck = folder / "deck.drc"
    deck.write_text(text + f'\nputs "{END_MARK}"\n')
    return deck


def run_group(command, output, timeout, cwd=None):
    """Status of a command, or None when it ran out of time. A run that times out loses its whole process
    group, since the kit's runner leaves its klayout children behind otherwise."""
    with open(output, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def run_window(deck, gds, timeout):
    report, output = gds.with_suffix(".lyrdb"), gds.with_suffix(".log")
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    started = time.time()
    status = run_group(command, output, timeout)
    if status is None:
        return report, f"timed out after {timeout:.0f} s", time.time() - started
    if status != 0:
        return report, f"klayout ended with status {status} (see {output})", time.time() - started
    text = output.read_text(errors="replace")
    if END_MARK not in text:
        return report, f"the deck did not run to its end (see {output})", time.time() - started
    # klayout ends with status 0 even when it cannot write the report
    if match := re.search(r"^ERROR: .*", text, re.M):
        return report, f"{match.group(0)[:200]} (see {output})", time.time() - started
    return report, None, time.time() - started


def rule_name(category):
    """The deck leaves one rule's name blank, and several run the name into its text."""
    name = category.name().split(" :")[0].strip() or category.description.split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def occurrences(database, cell_id, top_name, depth=0):
    """Transformations from a report cell to the top cell."""
    cell = database.cell_by_id(cell_id)
    if cell.name() == top_name:
        return [db.DCplxTrans()]
    if depth > 20:
        raise CannotCheck(f"report cell {cell.name()} is nested too deep")
    found = []
    for reference in cell.each_reference():
        for outer in occurrences(database, reference.parent_cell_id, top_name, depth + 1):
            found.append(outer * reference.trans)
    if not found:
        raise CannotCheck(f"report cell {cell.name()} has no placement in {top_name}")
    return found


def read_report(path, top_name):
    """(rules, markers): every rule the report holds, and (rule, DBox) per marker in top-cell um."""
    if not Path(path).is_file():
        raise CannotCheck(f"no report {path}")
    database = rdb.ReportDatabase("")
    try:
        database.load(str(path))
    except RuntimeError as error:
        raise CannotCheck(f"cannot read {path}: {error}")
    rules, markers = set(), []
    names = {}

    def walk(category):
        names[category.rdb_id()] = rule_name(category)
        rules.add(names[category.rdb_id()])
        for sub in category.each_sub_category():
            walk(sub)

    for category in database.each_category():
        walk(category)
    for item in database.each_item():
        rule = names.get(item.category_id())
        if rule is None:
            raise CannotCheck(f"{path}: an item has no category")
        places = occurrences(database, item.cell_id(), top_name)
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_path():
                box = value.path().bbox()
            else:
                raise CannotCheck(f"{path}: cannot place the marker '{value.to_s()}' of {rule}")
            markers.extend((rule, place * box) for place in places)
    if not rules:
        raise CannotCheck(f"{path} holds no rule")
    return rules, markers


def key_of(box):
    return tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))


# Comparison

def compare(name, core, start, result, apart):
    """Rows of (window, rule, start count, result count, new markers, verdict) for the markers touching core."""
    counted = {side: collections.defaultdict(list) for side in ("start", "result")}
    for side, markers in (("start", start), ("result", result)):
        for rule, box in markers:
            if core is None or box.touches(core):
                counted[side][rule].append(box)
    rows = []
    for rule in sorted(set(counted["start"]) | set(counted["result"])):
        before, after = counted["start"][rule], counted["result"][rule]
        unmatched = collections.Counter(key_of(box) for box in before)
        new = []
        for box in after:
            if unmatched[key_of(box)] > 0:
                unmatched[key_of(box)] -= 1
            else:
                new.append(box)
        if rule in apart:
            verdict = "apart"
        elif len(after) > len(before) or new:
            verdict = "rise" if len(after) > len(before) else "moved"
        else:
            verdict = "pass"
        rows.append((name, rule, len(before), len(after), new, verdict))
    return rows


def um(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def write_summary(folder, windows, rows, unchecked):
    with open(folder / "summary.tsv", "w") as table:
        table.write("window\txlo\tylo\txhi\tyhi\trule\tstart\tresult\tnew\tverdict\n")
        for name, rule, before, after, new, verdict in rows:
            box = windows[name]
            table.write(f"{name}\t{um(box.left)}\t{um(box.bottom)}\t{um(box.right)}\t{um(box.top)}\t"
                        f"{rule}\t{before}\t{after}\t{len(new)}\t{verdict}\n")
        for name, reason in sorted(unchecked.items()):
            box = windows[name]
            table.write(f"{name}\t{um(box.left)}\t{um(box.bottom)}\t{um(box.right)}\t{um(box.top)}\t"
                        f"-\t-\t-\t-\tunchecked: {reason}\n")
    with open(folder / "new_markers.tsv", "w") as table:
        table.write("window\trule\tverdict\txlo\tylo\txhi\tyhi\n")
        for name, rule, _, _, new, verdict in rows:
            for box in new:
                table.write(f"{name}\t{rule}\t{verdict}\t{um(box.left)}\t{um(box.bottom)}\t"
                            f"{um(box.right)}\t{um(box.top)}\n")


def report_rows(rows, apart, unchecked):
    """Prints the verdict; returns the exit status."""
    totals = collections.defaultdict(lambda: [0, 0, 0])
    for _, rule, before, after, new, _ in rows:
        totals[rule][0] += before
        totals[rule][1] += after
        totals[rule][2] += len(new)
    failing = [row for row in rows if row[5] in ("rise", "moved")]
    log("\nrule\tstart\tresult\tnew")
    for rule in sorted(totals):
        if rule not in apart:
            log(f"{rule}\t{totals[rule][0]}\t{totals[rule][1]}\t{totals[rule][2]}")
    if apart:
        log("\nReported apart (not judged):")
        for rule in sorted(apart):
            before, after, new = totals.get(rule, (0, 0, 0))
            log(f"{rule}\t{before}\t{after}\t{new}")
    for name, rule, before, after, new, verdict in failing:
        log(f"\nFAIL {rule} in {name}: {before} markers on the start, {after} on the result ({verdict})")
        for box in new[:50]:
            log(f"    new marker {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)}")
        if len(new) > 50:
            log(f"    and {len(new) - 50} more in new_markers.tsv")
    for name, reason in sorted(unchecked.items()):
        log(f"UNCHECKED {name}: {reason}")
    if unchecked:
        log(f"\nFAIL: {len(unchecked)} windows could not be checked")
        return 2
    if failing:
        log(f"\nFAIL: {len(failing)} rule and window pairs have new markers")
        return 1
    log("\nPASS: no new marker")
    return 0


# ASAP7: the flow's deck on windows

def run_windows(arguments, kit, start, result, shapes):
    folder = arguments.out
    if arguments.halo_um <= REACH_UM:
        raise CannotCheck(f"a halo of {arguments.halo_um} um does not exceed the deck's reach of {REACH_UM} um")
    outline = start.top_cell().dbbox() + result.top_cell().dbbox()
    tiles = tiling(outline, arguments.window_um)

    # Where the layouts differ
    started = time.time()
    found = differences(start, result)
    metal = set(kit["layers"].values())
    device = sorted(key for key in found if key[0] not in metal)
    if device:
        # The front-end rules look up to 1 mm (GATE.AUX.2) and 30 um (ACTIVE.LUP.1), far past any halo, so a
        # window is only sound where the device layers of the two files are the same.
        raise CannotCheck("the layouts differ on device layers " + ", ".join(f"{layer}/{datatype}"
                          for layer, datatype in device) + ", which windows cannot judge")
    listed = db.Region()
    for _, _, _, boxes in shapes:
        for box in boxes:
            listed.insert(box.enlarged(1.0, 1.0).to_itype(start.dbu))
    extra = []
    for (layer, datatype), difference in sorted(found.items()):
        loose = difference - listed
        if not loose.is_empty():
            log(f"note: {layer}/{datatype} differs outside the change list, {loose.count()} pieces "
                f"within {loose.bbox().to_dtype(start.dbu)}")
            extra.extend(polygon.bbox().to_dtype(start.dbu) for polygon in loose.each())
    log(f"layouts compared in {time.time() - started:.0f} s: {len(found)} layers differ")

    boxes = [box for _, _, _, cuts in shapes for box in cuts] + extra
    chosen = windows_near(tiles, arguments.window_um, boxes, REACH_UM)
    windows = {window_name(key): tiles[key] for key in chosen}
    log(f"{len(windows)} of {len(tiles)} windows of {um(arguments.window_um)} um lie within {um(REACH_UM)} um "
        f"of a changed shape; halo {um(arguments.halo_um)} um")

    deck = flow_deck(arguments.deck, folder, 1)
    jobs = []
    for name, core in windows.items():
        zone = core.enlarged(arguments.halo_um, arguments.halo_um)
        for side, layout in (("start", start), ("result", result)):
            path = folder / side / f"{name}.gds"
            path.parent.mkdir(exist_ok=True)
            cut(layout, zone, path, kit)
            jobs.append((name, side, path))

    unchecked, reports = {}, {}
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {pool.submit(run_window, deck, path, arguments.timeout_min * 60): (name, side)
                   for name, side, path in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, side = futures[future]
            report, problem, seconds = future.result()
            if problem:
                unchecked[name] = f"{side}: {problem}"
                continue
            try:
                reports[name, side] = read_report(report, start.top_cell().name)
            except CannotCheck as error:
                unchecked[name] = f"{side}: {error}"
            log(f"{name} {side} {seconds:.0f} s")
    log(f"deck runs took {time.time() - started:.0f} s on {arguments.jobs} processes")

    rows, rule_sets = [], set()
    for name, core in windows.items():
        if name in unchecked:
            continue
        (rules_start, start_markers), (rules_result, result_markers) = reports[name, "start"], reports[name, "result"]
        rule_sets.add(frozenset(rules_start))
        if rules_start != rules_result:
            unchecked[name] = "the two reports hold different rules: " + \
                ", ".join(sorted(rules_start ^ rules_result)[:5])
            continue
        rows.extend(compare(name, core, start_markers, result_markers, set(arguments.apart)))
    if len(rule_sets) > 1:
        for name in windows:
            unchecked.setdefault(name, "the windows' reports hold different rule sets")
    if rule_sets:
        log(f"the deck ran {len(next(iter(rule_sets)))} rules in every window")
    return windows, rows, unchecked


# IHP SG13G2: the kit's full rule set on the whole die

def run_whole(arguments, kit, start, result, shapes):
    folder = arguments.out
    outline = start.top_cell().dbbox() + result.top_cell().dbbox()
    windows = {"die": outline}
    top = start.top_cell().name
    reports = {}
    for side, path in (("start", arguments.start), ("result", arguments.result)):
        run = folder / side
        shutil.rmtree(run, ignore_errors=True)
        run.mkdir(parents=True)
        command = [sys.executable, arguments.deck, f"--path={Path(path).resolve()}", f"--topcell={top}",
                   f"--run_dir={run}", f"--mp={arguments.jobs}", "--run_mode=flat", "--no_density"]
        log(" ".join(command))
        started = time.time()
        status = run_group(command, run / "run.log", arguments.timeout_min * 60, cwd=run)
        if status is None:
            return windows, [], {"die": f"{side}: timed out after {arguments.timeout_min:g} min"}
        text = (run / "run.log").read_text(errors="replace")
        log(f"{side}: the kit's deck took {time.time() - started:.0f} s, status {status}")
        # Status 1 means markers were found. A table that raised is only logged by the runner, which then
        # merges what is left, so its log is searched too.
        if status not in (0, 1) or re.search(r"generated an exception|Traceback|Skipping|^ERROR: ", text, re.M):
            return windows, [], {"die": f"{side}: the kit's deck did not run cleanly (see {run / 'run.log'})"}
        merged = run / f"{Path(path).stem}_{top}_full.lyrdb"
        try:
            reports[side] = read_report(merged, top)
        except CannotCheck as error:
            return windows, [], {"die": f"{side}: {error}"}
    (rules_start, start_markers), (rules_result, result_markers) = reports["start"], reports["result"]
    if rules_start != rules_result:
        return windows, [], {"die": "the two reports hold different rules: " +
                             ", ".join(sorted(rules_start ^ rules_result)[:5])}
    log(f"the kit's deck ran {len(rules_start)} rules on both layouts")
    rows = compare("die", None, start_markers, result_markers, set(arguments.apart))

    # Where the new markers lie against the tool's shapes
    tiles = tiling(outline, arguments.window_um)
    boxes = [box for _, _, _, cuts in shapes for box in cuts]
    near = [tiles[key] for key in windows_near(tiles, arguments.window_um, boxes, REACH_UM)]
    for _, rule, _, _, new, _ in rows:
        for box in new:
            inside = any(box.touches(tile) for tile in near)
            log(f"{rule} new marker {box} {'in' if inside else 'outside'} a window of the tool's shapes")
    log(f"{len(near)} of {len(tiles)} windows of {um(arguments.window_um)} um hold the tool's shapes")
    return windows, rows, {}


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit status: 0 when no marker is new, 1 when "
                                     "a rule has new markers, 2 when a window could not be checked.")
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--start", required=True, type=Path)
    parser.add_argument("--result", required=True, type=Path)
    parser.add_argument("--changes", required=True, type=Path, help="the tool's change list")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--deck", help="the deck (ASAP7) or run_drc.py (IHP); the kit's own by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--window-um", type=float, default=WINDOW_UM)
    parser.add_argument("--halo-um", type=float, default=HALO_UM)
    parser.add_argument("--timeout-min", type=float,
                        help="per window on ASAP7 (60 by default), per layout on IHP (180 by default)")
    parser.add_argument("--apart", action="append", default=[],
                        help="a rule whose counts are reported apart and not judged")
    arguments = parser.parse_args()

    # klayout takes a relative report path from the input's folder
    for name in ("start", "result", "changes", "out"):
        setattr(arguments, name, getattr(arguments, name).resolve())
    kit = KITS[arguments.kit]
    if arguments.timeout_min is None:
        arguments.timeout_min = 60 if arguments.kit == "asap7" else 180
    if not arguments.deck:
        arguments.deck = kit["deck"].format(FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                            PDK_ROOT=os.environ.get("PDK_ROOT", "/opt/pdk"))
    arguments.deck = str(Path(arguments.deck).resolve())
    arguments.out.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.tsv", "new_markers.tsv"):
        (arguments.out / stale).unlink(missing_ok=True)
    windows, rows, unchecked = {"die": db.DBox()}, [], {}
    try:
        for path in (arguments.start, arguments.result, arguments.changes, Path(arguments.deck)):
            if not path.is_file():
                raise CannotCheck(f"no file {path}")
        if shutil.which("klayout") is None:
            raise CannotCheck("no klayout on the path")
        shapes = read_changes(arguments.changes, kit["layers"])
        start, result = read_layout(arguments.start), read_layout(arguments.result)
        check_changes_drawn(result, shapes, kit)
        log(f"{len(shapes)} shapes in {arguments.changes}, all drawn in {arguments.result}")
        run = run_windows if arguments.kit == "asap7" else run_whole
        windows, rows, unchecked = run(arguments, kit, start, result, shapes)
    except CannotCheck as error:
        unchecked = {"die": str(error)}
    except Exception as error:
        # A crash must not read as a verdict on the markers
        traceback.print_exc()
        unchecked = {"die": f"the script stopped: {error!r}"}
    write_summary(arguments.out, windows, rows, unchecked)
    return report_rows(rows, set(arguments.apart), unchecked)


if __name__ == "__main__":
    sys.exit(main())
