#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off folder checks and manifest
# ============================================================================
"""usage: handoff.py views LEVEL FLOW_BUILD
       handoff.py newer WHAT --outputs FILE... --inputs FILE...
       handoff.py gds FILE TOP [--partition NAME=GDS]...
       handoff.py manifest HANDOFF_DIR --flow FLOW_BUILD [--note TEXT]... LEVEL...
       handoff.py verify HANDOFF_DIR

Exits 1 on a failed check and 2 on an input that can't be read."""

import argparse
import hashlib
import os
import subprocess
import sys
import traceback

MANIFEST = "MANIFEST.tsv"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


class Failed(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True)
    if result.returncode != 0:
        raise Failed(f"git {' '.join(args)}: {result.stderr.decode().strip()}")
    return result.stdout


def report(name, errors, passed):
    for error in errors:
        print(f"FAIL  {error}")
    if errors:
        print(f"handoff {name}: FAIL ({len(errors)})")
        return 1
    print(f"handoff {name}: pass ({passed})")
    return 0


# ----------------------------------------------------------------------------
# Flow digests: files recorded as "file PATH SHA256"
# ----------------------------------------------------------------------------
def digest_files(path):
    files = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words and words[0] == "setting":
                continue
            if len(words) != 3 or words[0] != "file" or len(words[2]) != 64:
                raise Failed(f"{path}:{number}: unparsed line: {line.rstrip()}")
            files.append((words[1], words[2]))
    return files


# Views must describe the database and parasitics they ship with. The flow
# writes a level's digest of those inputs before it writes the views, so a
# recorded product that has changed since means the views are stale.
def check_views(level, flow_build):
    folder = os.path.join(flow_build, level)
    errors = []
    needed = ["final.gds", "final.def", "final.odb", "final.v", "final.spef", f"{level}.lef"]
    needed += [f"{level}_{corner}.lib" for corner in CORNERS]
    for name in needed:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"{level} {name}: missing or empty in {folder}")
    digest = os.path.join(folder, "handoff_views.digest")
    if not os.path.isfile(digest):
        errors.append(f"{level} views: {digest} is missing, so nothing shows which database the views "
                      f"describe (make {level}-handoff-views)")
    if errors:
        return report(f"views {level}", errors, "")

    build_root = os.path.normpath(flow_build) + os.sep
    recorded = 0
    for path, value in digest_files(digest):
        # The SDC goes out beside the views, so it must be the one they read
        if path.startswith("constraints/") and sha256(path) != value:
            errors.append(f"{level} views: {path} changed after the views were written "
                          f"(make {level}-handoff-views)")
        if not os.path.normpath(path).startswith(build_root):
            continue
        recorded += 1
        if not os.path.isfile(path):
            errors.append(f"{level} views: {path}, read by the views, no longer exists")
        elif sha256(path) != value:
            errors.append(f"{level} views: {path} changed after the views were written "
                          f"(make {level}-handoff-views)")
    for corner in CORNERS:
        lib = os.path.join(folder, f"{level}_{corner}.lib")
        if os.path.getmtime(lib) < os.path.getmtime(digest):
            errors.append(f"{level} views: {lib} is older than its digest")
    gds = os.path.join(folder, "final.gds")
    if os.path.getmtime(gds) < os.path.getmtime(os.path.join(folder, "final.def")):
        errors.append(f"{level} final.gds is older than final.def (make {level}-final)")
    if recorded == 0:
        errors.append(f"{level} views: {digest} records no database")
    return report(f"views {level}", errors, f"views written from the current {recorded} build files")


def check_newer(what, outputs, inputs):
    errors = []
    for path in inputs:
        if not os.path.isfile(path):
            errors.append(f"{what}: input {path} is missing")
    if not outputs:
        errors.append(f"{what}: no file to check")
    for path in outputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"{what}: {path} is missing or empty")
            continue
        older = [name for name in inputs if os.path.isfile(name) and os.path.getmtime(name) > os.path.getmtime(path)]
        if older:
            errors.append(f"{what}: {path} is older than {', '.join(older)}")
    return report(what, errors, f"{len(outputs)} files newer than their {len(inputs)} inputs")


# ----------------------------------------------------------------------------
# GDS: one top cell, every cell it calls defined and drawn
# ----------------------------------------------------------------------------
def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        number = cell.shapes(index).size()
        if number:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = number
    return counts


def check_gds(path, top, partitions):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    errors = []
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top]:
        errors.append(f"{path}: top cells {' '.join(tops) or 'none'}, expected {top} alone")
    cell = layout.cell(top)
    if cell is None:
        return report(f"gds {top}", errors + [f"{path}: no cell {top}"], "")

    called = [cell.cell_index()] + list(cell.called_cells())
    ghosts = empties = 0
    for index in called:
        each = layout.cell(index)
        if each.is_ghost_cell():
            errors.append(f"{path}: cell {each.name} is referenced and not defined")
            ghosts += 1
        elif each.is_empty():
            errors.append(f"{path}: cell {each.name} is referenced and empty")
            empties += 1

    # A partition must be its own layout, merged in, not its LEF abstract
    for name, source in partitions:
        inner = layout.cell(name)
        if inner is None or inner.cell_index() not in called:
            errors.append(f"{path}: partition {name} is not in the tree of {top}")
            continue
        own = db.Layout()
        own.read(source)
        reference = own.cell(name)
        if reference is None:
            errors.append(f"{source}: no cell {name}")
            continue
        have = (shape_counts(layout, inner), inner.child_instances(), inner.bbox().to_s())
        want = (shape_counts(own, reference), reference.child_instances(), reference.bbox().to_s())
        if have != want:
            errors.append(f"{path}: {name} holds {sum(have[0].values())} shapes and {have[1]} instances, "
                          f"its own GDS {sum(want[0].values())} and {want[1]}")
    return report(f"gds {top}", errors,
                  f"{len(called)} cells under {top}, none empty or undefined, "
                  f"{len(partitions)} partitions as in their own GDS")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def expected_files(level):
    files = {f"{level}.gds": ("gds", "-"), f"{level}.lef": ("lef", "-"),
             f"{level}.v": ("netlist", "-"), f"{level}.spef": ("spef", "SS TT FF")}
    files.update({f"{level}_{corner}.lib": ("liberty", corner) for corner in CORNERS})
    files.update({f"{level}.{mode}.sdc": ("sdc", mode) for mode in MODES})
    if level == "cck_top":
        files.update({f"flat_timing_{corner}.rpt": ("flat timing", corner) for corner in ("SS", "FF")})
    return files


# The newest commit, at most 200 back, whose copy of path has the recorded hash
def commit_with(path, value):
    for commit in git("rev-list", "-n", "200", "HEAD", "--", path).decode().split():
        blob = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
        if blob.returncode == 0 and hashlib.sha256(blob.stdout).hexdigest() == value:
            return commit[:7]
    return None


# Sources that the level's stages recorded in their digests, against HEAD.
# Stages are followed back from the views through the build files that each
# digest records (final.odb to final.digest, route.odb to route.digest and
# so on), so a stage that is running, or was left aside, is not counted.
def provenance(level, flow_build, head):
    folder = os.path.join(flow_build, level)
    build_root = os.path.normpath(flow_build) + os.sep
    tracked = set(git("ls-files").decode().split())
    names = []
    waiting = ["handoff_views.digest"]
    sources = []
    while waiting:
        name = waiting.pop()
        if name in names:
            continue
        if not os.path.isfile(os.path.join(folder, name)):
            raise Failed(f"{folder}/{name}: missing, so the sources of the {level} build are not known")
        names.append(name)
        for path, value in digest_files(os.path.join(folder, name)):
            if os.path.normpath(path).startswith(build_root):
                stage = os.path.splitext(os.path.basename(path))[0] + ".digest"
                if os.path.dirname(os.path.normpath(path)) == os.path.normpath(folder) and \
                        os.path.isfile(os.path.join(folder, stage)):
                    waiting.append(stage)
            else:
                sources.append((name, path, value))

    differ = {}
    checked = set()
    for name, path, value in sources:
        if path not in tracked:
            continue
        checked.add(path)
        blob = subprocess.run(["git", "show", f"{head}:{path}"], capture_output=True)
        if blob.returncode != 0 or hashlib.sha256(blob.stdout).hexdigest() != value:
            differ.setdefault(path, set()).add((name[:-len(".digest")], value))
    stages = f"{len(names)} stage" + ("s" if len(names) > 1 else "")
    summary = f"{level}\tsources of {stages} ({len(checked)} files) as at {head[:7]}"
    lines = [summary + (f", but for {len(differ)}:" if differ else "")]
    for path in sorted(differ):
        for stage, value in sorted(differ[path]):
            found = commit_with(path, value)
            where = f"as at {found}" if found else "in no commit (an edit never committed)"
            lines.append(f"{level}\t{stage} stage read {path} {where}, not as at {head[:7]}")
    return lines


def write_manifest(folder, flow_build, levels, notes):
    errors = []
    head = git("rev-parse", "HEAD").decode().strip()
    status = [line for line in git("status", "--porcelain").decode().splitlines() if line.strip()]

    rows = []
    for level in levels:
        expected = expected_files(level)
        present = sorted(os.listdir(os.path.join(folder, level))) if os.path.isdir(os.path.join(folder, level)) else []
        for name in sorted(expected):
            if name not in present:
                errors.append(f"{level}/{name} is missing")
        if not any(name.endswith(".csv") for name in present):
            errors.append(f"{level}: no pin assignment CSV")
        for name in present:
            path = os.path.join(folder, level, name)
            kind, corner = expected.get(name, ("pins", "-") if name.endswith(".csv") else ("other", "-"))
            if os.path.getsize(path) == 0:
                errors.append(f"{level}/{name} is empty")
            rows.append((f"{level}/{name}", kind, corner, os.path.getsize(path), sha256(path)))
    if errors:
        return report("manifest", errors, "")

    lines = ["# CCK hand-off manifest", f"# commit\t{head}"]
    if status:
        lines.append(f"# tree\tdirty, {len(status)} paths differ from {head[:7]} (git status --porcelain):")
        lines += [f"# tree\t  {line}" for line in status]
    else:
        lines.append(f"# tree\tclean at {head[:7]}")
    for level in levels:
        lines += [f"# built\t{line}" for line in provenance(level, flow_build, head)]
    lines += [f"# note\t{note}" for note in notes]
    lines.append("file\tkind\tcorner\tbytes\tsha256")
    lines += ["\t".join(str(value) for value in row) for row in rows]
    with open(os.path.join(folder, MANIFEST + ".part"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(os.path.join(folder, MANIFEST + ".part"), os.path.join(folder, MANIFEST))
    return report("manifest", [], f"{os.path.join(folder, MANIFEST)}, {len(rows)} files")


def verify(folder):
    path = os.path.join(folder, MANIFEST)
    errors = []
    listed = set()
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    if not lines or lines[0] != "file\tkind\tcorner\tbytes\tsha256":
        raise Failed(f"{path}: no column header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failed(f"{path}: unparsed line: {line}")
        name, _, _, size, value = fields
        listed.add(name)
        target = os.path.join(folder, name)
        if not os.path.isfile(target):
            errors.append(f"{name}: listed and missing")
        elif os.path.getsize(target) != int(size) or sha256(target) != value:
            errors.append(f"{name}: differs from the manifest")
    for level in sorted(os.listdir(folder)):
        if os.path.isdir(os.path.join(folder, level)):
            for name in sorted(os.listdir(os.path.join(folder, level))):
                if f"{level}/{name}" not in listed:
                    errors.append(f"{level}/{name}: not in the manifest")
    return report("verify", errors, f"{len(listed)} files as listed")


def main():
    parser = argparse.ArgumentParser(prog="handoff.py", usage=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views")
    views.add_argument("level")
    views.add_argument("flow_build")
    newer = commands.add_parser("newer")
    newer.add_argument("what")
    newer.add_argument("--outputs", nargs="*", default=[])
    newer.add_argument("--inputs", nargs="*", default=[])
    gds = commands.add_parser("gds")
    gds.add_argument("file")
    gds.add_argument("top")
    gds.add_argument("--partition", action="append", default=[])
    manifest = commands.add_parser("manifest")
    manifest.add_argument("folder")
    manifest.add_argument("--flow", required=True)
    manifest.add_argument("--note", action="append", default=[])
    manifest.add_argument("levels", nargs="+")
    check = commands.add_parser("verify")
    check.add_argument("folder")
    args = parser.parse_args()

    try:
        if args.command == "views":
            return check_views(args.level, args.flow_build)
        if args.command == "newer":
            return check_newer(args.what, args.outputs, args.inputs)
        if args.command == "gds":
            partitions = [tuple(item.split("=", 1)) for item in args.partition]
            if any(len(item) != 2 for item in partitions):
                raise Failed("--partition takes NAME=GDS")
            return check_gds(args.file, args.top, partitions)
        if args.command == "manifest":
            return write_manifest(args.folder, args.flow, args.levels, args.note)
        return verify(args.folder)
    except (Failed, OSError, RuntimeError) as error:
        print(f"handoff {args.command}: cannot run: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print(f"handoff {args.command}: cannot run: crashed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
