#!/usr/bin/env python3
# ==============================================================================
# make_bad_floorplan.py : small top floorplan with known faults
# ==============================================================================

import argparse
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import TARGETS, Design, Layout, Library, matches, plain, read_config  # noqa: E402

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# One west port goes to the east edge, and one standard cell goes into the
# middle of the north-east keep-out. Every other object keeps its place.
MOVED_PORT = "smp0_valid"
PORTS_PER_EDGE = 3


def arguments():
    parser = argparse.ArgumentParser(description="Write a small top DEF with a pin and a cell out of place.")
    parser.add_argument("--def", dest="def_file", required=True, help="good placed top DEF")
    parser.add_argument("--config", required=True, help="the top's flow config.mk")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition abstract")
    parser.add_argument("--var", action="append", default=[], type=lambda text: text.split("=", 1),
                        metavar="NAME=VALUE", help="make variable for reading the config")
    parser.add_argument("--out", required=True, type=Path)
    return parser.parse_args()


def main():
    args = arguments()
    with open(TARGETS, "rb") as file:
        targets = tomllib.load(file)
    level = targets["rtsa_top"]
    cells = targets["cells"]

    settings = read_config(args.config, args.var)
    library = Library()
    for lef in dict.fromkeys([settings["TECH_LEF"], *settings["SC_LEF"].split(),
                              *settings["ADDITIONAL_LEFS"].split(), *args.lef]):
        library.read(lef)
    design = Design()
    design.read(args.def_file)
    if design.errors:
        sys.exit(f"{args.def_file}: {design.errors[0]}")
    layout = Layout(design, library, cells)
    dbu = design.dbu
    die = design.die
    core = layout.core()

    # --------------------------------------------------------------------------
    # Objects kept
    # --------------------------------------------------------------------------
    blocks = sorted(name for name, entry in design.components.items()
                    if library.macros[entry["master"]].kind.startswith("BLOCK"))
    logic = sorted(name for name, entry in design.components.items()
                   if entry["status"] == "PLACED" and library.macros[entry["master"]].kind == "CORE"
                   and not layout.is_physical(entry["master"]))
    if not blocks or len(logic) < 4 or MOVED_PORT not in design.pins:
        sys.exit(f"{args.def_file} lacks macros, placed cells or port {MOVED_PORT}")
    intruder, neighbours = logic[0], logic[1:4]

    ports = [MOVED_PORT, level["clock_port"]]
    for rule in level["pins"]:
        group = sorted(name for name in design.pins if matches(name, rule["ports"]) and name not in ports)
        ports += group[:PORTS_PER_EDGE]

    # --------------------------------------------------------------------------
    # Faults
    # --------------------------------------------------------------------------
    side = round(level["keepout_um"] * dbu)
    keepout_x = die[2] - side // 2
    keepout_y = die[3] - side // 2
    site_width, row_height = [round(value * dbu) for value in library.sites[design.rows[0][0]]]
    keepout_x -= keepout_x % site_width
    keepout_y -= keepout_y % row_height
    design.components[intruder].update(location=(keepout_x, keepout_y), orient="N")

    port = design.pins[MOVED_PORT]["ports"][0]
    west_x, y = port["location"]
    port["location"] = (die[2] - (west_x - die[0]), y)
    port["orient"] = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}.get(port["orient"], port["orient"])

    # --------------------------------------------------------------------------
    # DEF
    # --------------------------------------------------------------------------
    site = design.rows[0][0]
    columns = (core[2] - core[0]) // site_width
    rows = (core[3] - core[1]) // row_height
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design.name} ;",
        f"UNITS DISTANCE MICRONS {dbu} ;",
        f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;",
        f"ROW CORE {site} {core[0]} {core[1]} N DO {columns} BY {rows} STEP {site_width} {row_height} ;",
    ]

    kept = blocks + [intruder] + neighbours
    lines.append(f"COMPONENTS {len(kept)} ;")
    for name in kept:
        entry = design.components[name]
        x, y = entry["location"]
        lines.append(f"    - {name} {entry['master']} + {entry['status']} ( {x} {y} ) {entry['orient']} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(ports)} ;")
    for name in ports:
        pin = design.pins[name]
        lines.append(f"    - {name} + NET {pin['net']} + DIRECTION {pin['direction']} + USE {pin['use']}")
        for port in pin["ports"]:
            lines.append("      + PORT")
            for layer, x1, y1, x2, y2 in port["shapes"]:
                lines.append(f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            x, y = port["location"]
            lines.append(f"        + PLACED ( {x} {y} ) {port['orient']}")
        lines[-1] += " ;"
    lines.append("END PINS")

    lines.append(f"BLOCKAGES {len(design.blockages)} ;")
    for blockage in design.blockages:
        x1, y1, x2, y2 = blockage["rect"]
        kind = f"LAYER {blockage['layer']}" if blockage["kind"] == "LAYER" else "PLACEMENT"
        soft = " + SOFT" if blockage["soft"] else ""
        lines.append(f"    - {kind}{soft} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    lines.append("END BLOCKAGES")
    lines.append("END DESIGN")

    # --------------------------------------------------------------------------
    # Case folder
    # --------------------------------------------------------------------------
    # The case carries its own settings and a partition abstract of size only,
    # so that it reads without a build of the partition.
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "rtsa_top.def").write_text("\n".join(lines) + "\n")

    partition = library.macros[level["partition"]]
    (args.out / "rtsa_channel.lef").write_text("\n".join([
        "VERSION 5.8 ;",
        f"MACRO {partition.name}",
        "  CLASS BLOCK ;",
        f"  SIZE {partition.width:g} BY {partition.height:g} ;",
        f"END {partition.name}",
        "END LIBRARY",
    ]) + "\n")

    platform_dir = str(Path(settings["TECH_LEF"]).parent.parent)
    lefs = [lef.replace(platform_dir, "$(PLATFORM_DIR)")
            for lef in dict.fromkeys([*settings["SC_LEF"].split(), *settings["ADDITIONAL_LEFS"].split()])
            if lef != partition.source]
    lefs.append("$(dir $(DESIGN_CONFIG))rtsa_channel.lef")
    config = [
        ("PLATFORM", settings["PLATFORM"]),
        ("DIE_AREA", " ".join(f"{value / dbu:g}" for value in die)),
        ("CORE_AREA", settings.get("CORE_AREA") or " ".join(f"{value / dbu:g}" for value in core)),
        ("ADDITIONAL_LEFS", lefs),
        ("MACRO_PLACE_HALO", settings["MACRO_PLACE_HALO"]),
        ("MIN_ROUTING_LAYER", settings["MIN_ROUTING_LAYER"]),
        ("MAX_ROUTING_LAYER", settings["MAX_ROUTING_LAYER"]),
    ]
    width = max(len(name) for name, _ in config)
    indent = " " * len(f"export {'':<{width}} = ")
    config = [(name, value if isinstance(value, str) else f" \\\n{indent}".join(value)) for name, value in config]
    banner = "# " + "=" * 78
    (args.out / "config.mk").write_text("\n".join(
        [banner, "# config.mk : top settings of the bad floorplan case", banner, ""]
        + [f"export {name:<{width}} = {value}" for name, value in config]) + "\n")

    (args.out / "expected_failures.txt").write_text("keep-out cells\npin sides\n")
    (args.out / "case.txt").write_text("\n".join([
        "floorplan_bad",
        "=============",
        "",
        f"A top floorplan with two faults. Port {MOVED_PORT} is moved from the west edge to the east",
        f"edge, and cell {plain(intruder)} is moved into the middle of the north-east keep-out. The",
        "partitions, grid banks, keep-out blockages, clk_core and a few ports of each edge keep their",
        "places. The floorplan check must exit 1 and fail exactly the rules in expected_failures.txt.",
        "",
        "Written by          scripts/make_bad_floorplan.py",
        f"From                {Path(args.def_file).name} ({len(design.components)} components)",
    ]) + "\n")
    print(f"{args.out}: {MOVED_PORT} moved to the east edge, {intruder} moved into the keep-out")


if __name__ == "__main__":
    main()
