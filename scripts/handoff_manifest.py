#!/usr/bin/env python3
"""README and manifest of the hand-off folder that make handoff fills.

Every file that the hand-off must hold is listed here with its source, stage, corner and mode. A missing or
empty file, a file that is not in the list, a text file without its first comment line naming its writer, a
GDS without a GDS header and a flat timing report without its verdict each fail the run, and then neither
README.rst nor MANIFEST.rst is written.
"""

import argparse
import hashlib
import os
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
EDGES = ("north", "south", "east", "west")
COMMENTS = {".lib": "/*", ".v": "//", ".spef": "//", ".lef": "#", ".sdc": "#", ".tcl": "#", ".toml": "#",
            ".txt": "#"}
GENERATOR = "scripts/handoff_manifest.py (make handoff)"


def expected(build):
    """(file, source, stage, corner, mode) of every hand-off file, the file relative to the hand-off folder."""
    rows = []
    for level, short in (("qrl_slice", "slice"), ("qrl_top", "top")):
        final = f"{build}/{level}/6_final"
        finish = f"6_final (finish-{short})"
        views = f"views (views-{short})"
        rows.append((f"{level}/{level}.gds", f"{final}.gds", finish, "any", "any"))
        if level == "qrl_slice":
            rows.append((f"{level}/{level}.lef", f"views/{level}.lef from {final}.lef", views, "any", "any"))
        else:
            rows.append((f"{level}/{level}.lef", f"{final}.lef", finish, "any", "any"))
        for corner in CORNERS:
            source = f"views/{level}_{corner}.lib" if level == "qrl_slice" else f"{build}/{level}/{level}_{corner}.lib"
            rows.append((f"{level}/{level}_{corner}.lib", source, views, corner, "func"))
        rows.append((f"{level}/{level}.v", f"{final}.v", finish, "any", "any"))
        for corner in CORNERS:
            rows.append((f"{level}/{level}_{corner}.spef", f"{final}_{corner}.spef", finish, corner, "any"))
        rows.append((f"{level}/{level}_func.sdc", f"{final}.sdc", finish, "any", "func"))
        rows.append((f"{level}/{level}_shift.sdc", f"constraints/{level}_shift.sdc on {final}.odb", "handoff",
                     "any", "shift"))
        for edge in EDGES:
            source = "flow/qrl_slice/pin_order.txt" if (level, edge) == ("qrl_slice", "east") else f"{final}.odb"
            rows.append((f"{level}/{level}_pins_{edge}.txt", source, "handoff", "any", "any"))
    rows.append(("qrl_slice/qrl_slice.budgets.toml", "signoff/qrl_slice.budgets.toml", "repository", "any",
                 "func, shift"))
    for mode in MODES:
        rows.append((f"qrl_slice/qrl_slice_budgets_{mode}.tcl",
                     "signoff/qrl_slice.limits.toml and signoff/qrl_slice.budgets.toml", "handoff", "any", mode))
    rows.append(("flat/ports_SS.txt", f"{build}/checks/flat/ports_SS.txt", "check-flat", "SS (setup)", "func"))
    rows.append(("flat/ports_FF.txt", f"{build}/checks/flat/ports_FF.txt", "check-flat", "FF (hold)", "func"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def first_line(path):
    with open(path, "rb") as file:
        return file.readline(4096).decode("utf-8", "replace").rstrip("\n")


def last_line(path):
    with open(path, "rb") as file:
        file.seek(0, os.SEEK_END)
        file.seek(max(0, file.tell() - 4096))
        lines = file.read().decode("utf-8", "replace").rstrip("\n").split("\n")
    return lines[-1]


def table(header, rows):
    """An RST simple table, each column as wide as its widest cell."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: the commit can't be read: {error}")
    return f"{head}, with changes to tracked files" if changed else head


def readme(arguments, verdicts, revision):
    from_build = arguments.from_build == "1"
    lines = [
        f".. Written by {GENERATOR}",
        "",
        "Irshad-QRL hand-off",
        "===================",
        "",
        f"Views of ``qrl_slice`` and ``qrl_top`` from the final databases of ``{arguments.build}/``, at commit "
        f"{revision}. Every file, its source, stage, corner, mode and SHA-256 are listed in ``MANIFEST.rst``.",
        "",
        ("The final files of both levels were taken as they stood in the build folder (``HANDOFF_FROM_BUILD=1``), "
         "so this run did not check that they are current with the sources."
         if from_build else
         "Both levels' stages up to their final databases were brought up to date with the sources first."),
        "",
        "Each folder holds, for its level: the GDS, the abstract (LEF), one Liberty a corner (SS, TT, FF), "
        "the netlist, one SPEF a corner, the SDC of each mode (func, shift) and the pins of each die edge "
        "(north, south, east, west). ``qrl_slice/`` also holds the slice's port budgets, and ``flat/`` the flat "
        "timing reports of the top with its four slices.",
        "",
        "* Text files start with one comment line that names their source and writer. GDS has no comments.",
        "* The top's GDS holds the slice's GDS as cell ``qrl_slice``, merged by the flow's GDS rule. The kit's "
        "SRAM macros have no GDS and stay empty cells in both.",
        "* The slice's abstract is ``views/qrl_slice.lef``, the finish stage's abstract of the slice. "
        "``scripts/check_abstract.py`` passed it: every signal pin on the east edge, and on the spine side in "
        "each of the four placements of the top (R0, MX, MY, R180).",
        "* The Liberty files are timing models in func mode, one OpenROAD session a corner. The slice's are "
        "``views/qrl_slice_*.lib``, the views that the top's stages read.",
        "* The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction.",
        "* ``*_func.sdc`` is ``6_final.sdc`` as the finish stage wrote it. ``*_shift.sdc`` was written in an "
        "OpenROAD session by ``scripts/write_mode_sdc.tcl``, which reads ``constraints/<level>_shift.sdc`` "
        "(with the common file and the signoff procedures that it sources) on the final database the way the finish "
        "stage reads func, and writes it out. Both are flat: they source no file, and the port delays refer to "
        "the clock pin of the register at the mean clock arrival.",
        "* ``qrl_slice_pins_east.txt`` is ``flow/qrl_slice/pin_order.txt``, one port or bus a line north to "
        "south, after ``scripts/pin_edges.tcl`` found the slice's pins in that order. The other files list each "
        "pin with its layer and its place along the edge, and an edge without pins says so.",
        "* ``qrl_slice.budgets.toml`` is the slice's budget file from ``signoff/``, and "
        "``qrl_slice_budgets_<mode>.tcl`` the budgets of each mode that ``scripts/port_budgets.py`` derives from "
        "it and the slice's limits.",
        "* The flat timing reports are those of ``make check-flat``, at SS for setup and at FF for hold. "
        "Their verdicts:",
        "",
    ]
    lines += [f"  * ``{name}``: {verdict}" for name, verdict in verdicts]
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", default="build/handoff", help="the hand-off folder")
    parser.add_argument("--build", default="build", help="the build folder, as the sources name it")
    parser.add_argument("--from-build", choices=("0", "1"), default="0", help="HANDOFF_FROM_BUILD of the run")
    arguments = parser.parse_args()

    rows = expected(arguments.build)
    wanted = {row[0] for row in rows}
    own = {"README.rst", "MANIFEST.rst"}
    failures = []

    for row in rows:
        path = os.path.join(arguments.handoff, row[0])
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{row[0]} is missing or empty")
    for folder, _, names in os.walk(arguments.handoff):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), arguments.handoff)
            if relative not in wanted and relative not in own:
                failures.append(f"{relative} is not a hand-off file")

    verdicts = []
    if not failures:
        for row in rows:
            path = os.path.join(arguments.handoff, row[0])
            extension = os.path.splitext(path)[1]
            if extension == ".gds":
                with open(path, "rb") as file:
                    if file.read(4) != b"\x00\x06\x00\x02":
                        failures.append(f"{row[0]} does not start with a GDS header record")
                continue
            comment = COMMENTS.get(extension)
            line = first_line(path)
            if comment is None:
                failures.append(f"{row[0]}: no comment form known for its kind")
            elif not line.startswith(comment) or not ("written by" in line or "copied by" in line):
                failures.append(f"{row[0]}: its first line does not name its writer: {line[:120]}")
            if row[0].startswith("flat/"):
                verdict = last_line(path)
                if not verdict.startswith(("FLAT TIMING PASS", "FLAT TIMING FAIL")):
                    failures.append(f"{row[0]} ends without a verdict: {verdict[:120]}")
                verdicts.append((row[0], verdict))

    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print(f"HANDOFF MANIFEST FAIL: {len(failures)} items")
        sys.exit(1)

    revision = commit()
    with open(os.path.join(arguments.handoff, "README.rst"), "w") as file:
        file.write(readme(arguments, verdicts, revision))

    listed = [("README.rst", GENERATOR, "handoff", "any", "any")] + rows
    entries = [(name, source, stage, corner, mode, sha256(os.path.join(arguments.handoff, name)))
               for name, source, stage, corner, mode in listed]
    lines = [
        f".. Written by {GENERATOR}",
        "",
        "Hand-off manifest",
        "=================",
        "",
        f"Commit {revision}; final files "
        + ("as they stood in the build folder (HANDOFF_FROM_BUILD=1)." if arguments.from_build == "1"
           else "brought up to date by their stages."),
        f"{len(entries)} files besides this one, each with its SHA-256.",
        "",
    ]
    lines += table(("file", "source", "stage", "corner", "mode", "sha256"), entries)
    with open(os.path.join(arguments.handoff, "MANIFEST.rst"), "w") as file:
        file.write("\n".join(lines) + "\n")
    for name, verdict in verdicts:
        print(f"note: {name}: {verdict}")
    print(f"HANDOFF MANIFEST PASS: {len(entries)} files listed in {arguments.handoff}/MANIFEST.rst")


if __name__ == "__main__":
    main()
