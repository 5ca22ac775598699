#!/usr/bin/env python3
"""Remove each saved flow stage whose project inputs are newer than it.

The flow's own make knows a stage's database, the stage before it and a few
of its scripts, but not the project's hooks, its settings or the files that
the hooks source. This script names, for each stage of the base variant, the
project files that the stage and every stage before it read: flow/config.mk,
the constraints, the RTL, and each hook that flow/config.mk sets, from the
stage that first runs it on, with every project file that a hook sources.
A stage result older than one of them is removed, so that the flow's make
builds it again and, by their dates, every stage after it.

usage: stale_stages.py WORK_HOME [--dry-run]
Prints one line per removed result and a summary; exits 1 when a hook that
flow/config.mk sets is not in the table below or a named file is missing.
"""

import glob
import os
import re
import sys

RESULTS = "results/ihp-sg13g2/yeovil_tsu/base"

# stage results in flow order
STAGES = [
    "1_1_yosys_canonicalize.rtlil",
    "2_1_floorplan.odb",
    "2_2_floorplan_macro.odb",
    "2_3_floorplan_tapcell.odb",
    "2_4_floorplan_pdn.odb",
    "3_1_place_gp_skip_io.odb",
    "3_2_place_iop.odb",
    "3_3_place_gp.odb",
    "3_4_place_resized.odb",
    "3_5_place_dp.odb",
    "4_1_cts.odb",
    "5_1_grt.odb",
    "5_2_route.odb",
    "5_3_fillcell.odb",
    "6_1_fill.odb",
]

# the first stage that reads each hook variable of flow/config.mk; where a
# hook may be read earlier than its name says, the earlier stage is taken
HOOK_STAGE = {
    "SDC_FILE": "1_1_yosys_canonicalize.rtlil",
    "FUNCTIONAL_SDC": "1_1_yosys_canonicalize.rtlil",
    "MAKE_TRACKS": "2_1_floorplan.odb",
    "FASTROUTE_TCL": "2_1_floorplan.odb",
    "PRE_IO_PLACEMENT_TCL": "2_1_floorplan.odb",
    "POST_FLOORPLAN_TCL": "2_1_floorplan.odb",
    "LAYER_PARASITICS_FILE": "2_1_floorplan.odb",
    "MACRO_PLACEMENT_TCL": "2_2_floorplan_macro.odb",
    "TAPCELL_TCL": "2_3_floorplan_tapcell.odb",
    "PDN_TCL": "2_4_floorplan_pdn.odb",
    "POST_PDN_TCL": "2_4_floorplan_pdn.odb",
    "PRE_RESIZE_TCL": "3_4_place_resized.odb",
    "POST_RESIZE_TCL": "3_4_place_resized.odb",
    "POST_DETAIL_PLACE_TCL": "3_5_place_dp.odb",
    "PRE_CTS_TCL": "4_1_cts.odb",
    "POST_CTS_TCL": "4_1_cts.odb",
    "PRE_GLOBAL_ROUTE_TCL": "5_1_grt.odb",
    "POST_GLOBAL_ROUTE_TCL": "5_1_grt.odb",
    "PRE_DETAIL_ROUTE_TCL": "5_2_route.odb",
    "POST_DETAIL_ROUTE_TCL": "5_2_route.odb",
}

SOURCE = re.compile(r"^\s*source\s+(flow/\S+|constraints/\S+)", re.M)
SETTING = re.compile(r"^\s*export\s+(\w+)\s*[:?]?=\s*((?:flow|constraints)/\S+)\s*$", re.M)


def sourced(path, seen):
    """path and every project file that it sources, at any depth"""
    if path in seen:
        return
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    seen.add(path)
    with open(path) as handle:
        for name in SOURCE.findall(handle.read()):
            sourced(name, seen)


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip().splitlines()[-3], file=sys.stderr)
        return 1
    work, dry = argv[1], "--dry-run" in argv[2:]
    with open("flow/config.mk") as handle:
        settings = SETTING.findall(handle.read())
    inputs = {stage: set() for stage in STAGES}
    base = {"flow/config.mk", *glob.glob("rtl/*"), *glob.glob("constraints/*")}
    inputs[STAGES[0]] |= base
    try:
        for name, path in settings:
            if name not in HOOK_STAGE:
                print(f"stale stages: {name} = {path} in flow/config.mk has no stage", file=sys.stderr)
                return 1
            files = set()
            sourced(path, files)
            inputs[HOOK_STAGE[name]] |= files
    except FileNotFoundError as missing:
        print(f"stale stages: {missing} is named but missing", file=sys.stderr)
        return 1
    removed = 0
    upstream = set()
    for stage in STAGES:
        upstream |= inputs[stage]
        result = os.path.join(work, RESULTS, stage)
        if not os.path.exists(result):
            continue
        built = os.path.getmtime(result)
        newer = sorted(path for path in upstream if os.path.getmtime(path) > built)
        if newer:
            print(f"stale stages: {stage} is older than {', '.join(newer[:3])}"
                  f"{' and more' if len(newer) > 3 else ''}; {'would remove' if dry else 'removed'}")
            if not dry:
                os.remove(result)
            removed += 1
    print(f"stale stages: {removed} of the saved stages in {work} {'would be' if dry else 'were'} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
