#!/usr/bin/env python3
# ---------------------------------------------------------------
# layout_image.py : picture of a level's latest layout
# ---------------------------------------------------------------
"""Usage: layout_image.py LEVEL [--build DIR] [--out FILE] [--width PIXELS]

LEVEL is a level of scripts/levels.py. Draws BUILD/LEVEL/6_final.gds, or
else the DEF of the latest database (6_final, 5_2_route, 5_1_grt, 4_cts,
3_place) with the kit's LEFs and a top's partition abstract, in KLayout batch mode into
runs/img/LEVEL.png (800 pixels wide by default).
"""

import argparse
import os
import subprocess
import sys

STAGES = ["6_final", "5_2_route", "5_1_grt", "4_cts", "3_place"]


def draw():
    # Inside KLayout: the variables come from -rd
    import pya

    options = pya.LoadLayoutOptions()
    if source.endswith(".def"):
        options.lefdef_config.lef_files = lefs.split()
        options.lefdef_config.map_file = f"{platform}/sg13g2.map"
        options.lefdef_config.read_lef_with_def = True
        options.lefdef_config.produce_labels = False
        options.lefdef_config.produce_lef_labels = False
        options.lefdef_config.produce_pins = False
        options.lefdef_config.produce_lef_pins = False
        options.lefdef_config.produce_net_names = False
        options.lefdef_config.produce_inst_names = False
    view = pya.LayoutView()
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("background-color", "#ffffff")
    view.load_layout(source, options, True)
    view.load_layer_props(f"{platform}/sg13g2.lyp")
    view.add_missing_layers()
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = int(int(width) * box.height() / box.width())
    view.save_image(out_file, int(width), height)
    print(f"{out_file}: {width} x {height} from {source}")


def main():
    # Imported here, as KLayout runs this file without the scripts folder
    from levels import LEVELS, design, partition

    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=list(LEVELS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--out")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()
    folder = os.path.join(arguments.build, arguments.level)
    out = arguments.out or os.path.join("runs", "img", f"{arguments.level}.png")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs.append(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"))
    channel = partition(arguments.level)
    if channel:
        lefs.append(os.path.join(arguments.build, channel, "views", f"{design(channel)}.lef"))

    source = os.path.join(folder, "6_final.gds")
    if not os.path.exists(source):
        stages = [stage for stage in STAGES if os.path.exists(os.path.join(folder, f"{stage}.odb"))]
        if not stages:
            sys.exit(f"FAIL  {folder}: no database")
        source = os.path.abspath(os.path.join(folder, f"{stages[0]}.image.def"))
        script = f"read_db {os.path.join(folder, stages[0])}.odb\nwrite_def {source}\n"
        run = subprocess.run(["openroad", "-no_init", "-threads", "8", "-exit", "/dev/stdin"], input=script,
                             capture_output=True, text=True)
        if run.returncode or not os.path.exists(source):
            sys.exit(f"FAIL  DEF of {stages[0]}: {run.stderr[-500:]}")
    command = ["klayout", "-zz", "-rd", f"source={source}", "-rd", f"lefs={' '.join(map(os.path.abspath, lefs))}",
               "-rd", f"platform={platform}", "-rd", f"out_file={out}", "-rd", f"width={arguments.width}",
               "-r", os.path.abspath(__file__)]
    sys.exit(subprocess.run(command).returncode)


if "source" in globals():
    draw()
elif __name__ == "__main__":
    main()
