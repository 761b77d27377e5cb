#!/usr/bin/env python3
# =============================================================================
# kit_setup.py  Run-time ASAP7 views and macro list
# =============================================================================
"""Build the run-time kit for synthesis and layout.

Every view is copied from the ASAP7 platform into the output folder, and the
withdrawn macro shapes are left out, so that an instance of one has no model
and fails synthesis.
"""

import argparse
import gzip
import json
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = ["fakeram7_256x256"]

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
THRESHOLDS = {"LVT": "L", "SLVT": "SL"}
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CELL_LIB_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120",
                  "SEQ": "220123", "SIMPLE": "211120"}

TECH_LEF = "asap7_tech_1x_201209.lef"
OUTPUT_FILES = ["macros.txt", "withdrawn.txt", "kit.json", "kit.tcl", "kit.mk"]
MACRO_PATTERN = re.compile(r"^(fakeram|fakeregfile)\w*$")


def fail(message):
    print(f"kit_setup: error: {message}", file=sys.stderr)
    sys.exit(1)


def copy_view(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)
    return target


def find_one(folder, name):
    path = folder / name
    if not path.is_file():
        fail(f"{path} is missing from the platform")
    return path


# -----------------------------------------------------------------------------
# Macro release
# -----------------------------------------------------------------------------
def released_macros(platform, withdrawn):
    """Macros that have both a LEF and a Liberty view, minus the withdrawn."""
    lefs = {path.stem for path in (platform / "lef").glob("*.lef")
            if MACRO_PATTERN.match(path.stem)}
    libs = {path.stem for path in (platform / "lib" / "NLDM").glob("*.lib")
            if MACRO_PATTERN.match(path.stem)}
    for name in sorted(lefs ^ libs):
        print(f"kit_setup: {name} has only one of LEF and Liberty, left out")
    for name in withdrawn:
        if name not in lefs | libs:
            fail(f"withdrawn macro {name} is not in the platform, check the name")
    return sorted((lefs & libs) - set(withdrawn))


def check_macro_view(path, name, keyword):
    text = path.read_text()
    found = re.findall(rf"^{keyword}\s*\(?\s*(\w+)", text, re.M)
    if found != [name]:
        fail(f"{path} defines {found}, expected only {name}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--platform", type=Path, default=default_platform)
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    parser.add_argument("--withdraw", action="append", default=None,
                        help="macro shape to leave out (repeatable)")
    args = parser.parse_args()

    platform = args.platform
    withdrawn = args.withdraw if args.withdraw else WITHDRAWN
    out = args.out
    if not (platform / "lef").is_dir():
        fail(f"no ASAP7 platform at {platform}")

    # fresh views, other files in the folder stay
    out.mkdir(parents=True, exist_ok=True)
    for folder in ("lef", "lib", "gds"):
        if (out / folder).exists():
            shutil.rmtree(out / folder)
    for name in OUTPUT_FILES:
        (out / name).unlink(missing_ok=True)

    # technology and cell LEFs
    lef_out = out / "lef"
    tech_lef = copy_view(find_one(platform / "lef", TECH_LEF), lef_out / TECH_LEF)
    cell_lefs = []
    for tag in THRESHOLDS.values():
        name = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        cell_lefs.append(copy_view(find_one(platform / "lef", name), lef_out / name))

    # cell Liberty by corner and threshold
    cell_libs = {corner: {} for corner in CORNERS}
    for corner, kit_corner in CORNERS.items():
        for threshold in THRESHOLDS:
            files = []
            for group in CELL_GROUPS:
                base = f"asap7sc7p5t_{group}_{threshold}_{kit_corner}_nldm_{CELL_LIB_DATES[group]}.lib"
                source = platform / "lib" / "NLDM" / base
                if not source.is_file():
                    source = find_one(platform / "lib" / "NLDM", base + ".gz")
                files.append(copy_view(source, out / "lib" / corner / base))
            cell_libs[corner][threshold] = files

    # cell GDS for the final merge
    cell_gds = []
    for tag in THRESHOLDS.values():
        name = f"asap7sc7p5t_28_{tag}_220121a.gds"
        cell_gds.append(copy_view(find_one(platform / "gds", name), out / "gds" / name))

    # macros: the typical view serves every corner
    macros = released_macros(platform, withdrawn)
    macro_lefs = []
    macro_libs = []
    for name in macros:
        lef = copy_view(platform / "lef" / f"{name}.lef", lef_out / f"{name}.lef")
        lib = copy_view(platform / "lib" / "NLDM" / f"{name}.lib", out / "lib" / "macro" / f"{name}.lib")
        check_macro_view(lef, name, "MACRO")
        check_macro_view(lib, name, "library")
        macro_lefs.append(lef)
        macro_libs.append(lib)

    # no withdrawn shape may survive in any view
    for path in sorted(out.rglob("*")):
        if path.is_file() and path.suffix in (".lef", ".lib"):
            text = path.read_text(errors="replace")
            for name in withdrawn:
                if name in text:
                    fail(f"withdrawn macro {name} is still named in {path}")

    # lists
    (out / "macros.txt").write_text("".join(f"{name}\n" for name in macros))
    (out / "withdrawn.txt").write_text("".join(f"{name}\n" for name in withdrawn))

    def absolute(paths):
        return [str(path.resolve()) for path in paths]

    kit = {
        "platform": str(platform),
        "withdrawn": withdrawn,
        "macros": macros,
        "tech_lef": str(tech_lef.resolve()),
        "cell_lefs": absolute(cell_lefs),
        "macro_lefs": absolute(macro_lefs),
        "macro_libs": absolute(macro_libs),
        "cell_gds": absolute(cell_gds),
        "cell_libs": {corner: {vt: absolute(files) for vt, files in by_vt.items()}
                      for corner, by_vt in cell_libs.items()},
    }
    (out / "kit.json").write_text(json.dumps(kit, indent=2) + "\n")

    # Tcl view of the same lists, for synthesis and layout scripts
    tcl = ["# Generated by scripts/kit_setup.py", ""]
    tcl.append(f"set kit_tech_lef   {{{kit['tech_lef']}}}")
    tcl.append(f"set kit_cell_lefs  {{{' '.join(kit['cell_lefs'])}}}")
    tcl.append(f"set kit_macro_lefs {{{' '.join(kit['macro_lefs'])}}}")
    tcl.append(f"set kit_macro_libs {{{' '.join(kit['macro_libs'])}}}")
    tcl.append(f"set kit_cell_gds   {{{' '.join(kit['cell_gds'])}}}")
    tcl.append(f"set kit_macros     {{{' '.join(macros)}}}")
    for corner, by_vt in kit["cell_libs"].items():
        for vt, files in by_vt.items():
            tcl.append(f"set kit_libs({corner},{vt}) {{{' '.join(files)}}}")
    (out / "kit.tcl").write_text("\n".join(tcl) + "\n")

    # make view
    mk = ["# Generated by scripts/kit_setup.py", ""]
    mk.append(f"KIT_TECH_LEF   := {kit['tech_lef']}")
    mk.append(f"KIT_CELL_LEFS  := {' '.join(kit['cell_lefs'])}")
    mk.append(f"KIT_MACRO_LEFS := {' '.join(kit['macro_lefs'])}")
    mk.append(f"KIT_MACRO_LIBS := {' '.join(kit['macro_libs'])}")
    mk.append(f"KIT_CELL_GDS   := {' '.join(kit['cell_gds'])}")
    for corner, by_vt in kit["cell_libs"].items():
        for vt, files in by_vt.items():
            mk.append(f"KIT_LIBS_{corner.upper()}_{vt} := {' '.join(files)}")
    (out / "kit.mk").write_text("\n".join(mk) + "\n")

    print(f"kit_setup: {len(macros)} macros released, withdrawn: {' '.join(withdrawn)}")
    print(f"kit_setup: views in {out}")


if __name__ == "__main__":
    main()
