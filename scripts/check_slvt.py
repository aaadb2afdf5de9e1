#!/usr/bin/env python3
"""Share of SLVT cells in a placed level, with the channel widths at the top."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, box_of, read_def, read_lefs  # noqa: E402

SLVT_SHARE_MAX = 32.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def slvt_share(design, masters):
    cells = 0
    slvt = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in masters:
            raise InputError(f"{name}: master {master} has no LEF")
        if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    if cells == 0:
        raise InputError("no standard cells")
    return slvt, cells


def channels(design, masters):
    x_low, y_low, x_high, y_high = design["die"]
    boxes = {}
    for component in design["components"].values():
        if component["master"] in ("hsb_lane", "hsb_page_manager") and component["location"]:
            boxes.setdefault(component["master"], []).append(box_of(component, masters))
    lanes = sorted(boxes.get("hsb_lane", []))
    managers = boxes.get("hsb_page_manager", [])
    if len(lanes) != 4 or len(managers) != 1:
        raise InputError(f"{len(lanes)} lanes and {len(managers)} page managers placed, 4 and 1 expected")
    manager = managers[0]

    # across the die from west to east, then up from the south edge
    edges = [x_low] + [value for box in lanes for value in (box[0], box[2])] + [x_high]
    across = [right - left for left, right in zip(edges[0::2], edges[1::2])]
    lanes_bottom = min(box[1] for box in lanes)
    return across, lanes_bottom - manager[3], manager[1] - y_low


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts, for the top")
    arguments = parser.parse_args()

    try:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
        if not lefs:
            raise InputError(f"no kit LEFs under {platform}")
        masters = read_lefs(lefs + arguments.lef)
        design = read_def(arguments.def_file)
        slvt, cells = slvt_share(design, masters)
        layout = ""
        if arguments.level == "hsb_top":
            across, middle, south = channels(design, masters)
            layout = (f", channels {' '.join(f'{width:.3f}' for width in across)} um from west to east, "
                      f"{middle:.3f} um above and {south:.3f} um below the page manager")
    except InputError as error:
        print(f"{arguments.level}: SLVT share FAIL, {error}")
        return 2

    share = 100.0 * slvt / cells
    verdict = "pass" if share <= SLVT_SHARE_MAX else "FAIL"
    print(f"{arguments.level}: SLVT share {verdict}, {share:.1f}% ({slvt} of {cells} standard cells) "
          f"against {SLVT_SHARE_MAX:.0f}%{layout}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
