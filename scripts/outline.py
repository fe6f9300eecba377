#!/usr/bin/env python3
"""Outline of the tile and the top from their cell areas, at the specified utilization."""

import argparse
import math
import sys

from check_floorplan import TARGETS
from check_sta import Unreadable, number, read_report

TOP_ASPECT = 1.6
TILE_ROWS = 2
CHANNEL_LIMIT_UM = 12.0


def snap(length, step):
    return math.ceil(length / step - 1e-9) * step


def used_area(figures, path):
    return sum(number(figures, key, path) for key in ("cell_area_um2", "tap_area_um2", "sram_area_um2"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="area report of the tile")
    parser.add_argument("--top", required=True, help="area report of the top")
    arguments = parser.parse_args()
    failures = []
    try:
        block, _ = read_report(arguments.block)
        top, _ = read_report(arguments.top)
        for figures, path, level in ((block, arguments.block, "attn_tile"), (top, arguments.top, "daejeon_attn")):
            if figures.get("level") != level:
                raise Unreadable(f"{path} is the report of {figures.get('level')!r}, not {level}")

        # The tile keeps the shape of its present core and its margins.
        site = number(block, "site_width_um", arguments.block)
        row = number(block, "row_height_um", arguments.block)
        block_used = used_area(block, arguments.block)
        core_area = block_used / (TARGETS["attn_tile"]["utilization"] / 100)
        aspect = number(block, "core_height_um", arguments.block) / number(block, "core_width_um", arguments.block)
        core_width = snap(math.sqrt(core_area / aspect), site)
        core_height = snap(core_area / core_width, row)
        tile_width = core_width + number(block, "die_width_um", arguments.block) - number(block, "core_width_um", arguments.block)
        tile_height = core_height + number(block, "die_height_um", arguments.block) - number(block, "core_height_um", arguments.block)
        print(f"attn_tile ({block['stage']}): cells {block_used:.0f} um2 at {TARGETS['attn_tile']['utilization']:.0f}%")
        print(f"  core {core_width:.3f} x {core_height:.3f} um, utilization {100 * block_used / (core_width * core_height):.1f}%")
        print(f"  die {tile_width:.3f} x {tile_height:.3f} um")
        print(f"  die_area_um2 {tile_width * tile_height:.1f}")

        # The top is a 1.6:1 rectangle whose core, less the tiles, holds its
        # cells and SRAMs at the target. Its core margins are those of today.
        tiles = int(number(top, "blocks", arguments.top))
        if tiles < TILE_ROWS or tiles % TILE_ROWS:
            raise Unreadable(f"{arguments.top}: {tiles} tiles do not fill {TILE_ROWS} rows")
        columns = tiles // TILE_ROWS
        site = number(top, "site_width_um", arguments.top)
        row = number(top, "row_height_um", arguments.top)
        margin_x = number(top, "die_width_um", arguments.top) - number(top, "core_width_um", arguments.top)
        margin_y = number(top, "die_height_um", arguments.top) - number(top, "core_height_um", arguments.top)
        top_used = used_area(top, arguments.top)
        needed = top_used / (TARGETS["daejeon_attn"]["utilization"] / 100) + tiles * tile_width * tile_height
        linear = TOP_ASPECT * margin_y + margin_x
        height = (linear + math.sqrt(linear ** 2 - 4 * TOP_ASPECT * (margin_x * margin_y - needed))) / (2 * TOP_ASPECT)
        core_width = snap(TOP_ASPECT * height - margin_x, site)
        core_height = snap(height - margin_y, row)
        die_width = core_width + margin_x
        die_height = core_height + margin_y
        channel = (core_width - columns * tile_width) / (columns - 1)
        spine = core_height - TILE_ROWS * tile_height
        free = core_width * core_height - tiles * tile_width * tile_height
        print(f"daejeon_attn ({top['stage']}): cells and SRAMs {top_used:.0f} um2 at {TARGETS['daejeon_attn']['utilization']:.0f}%, "
              f"{tiles} tiles in {TILE_ROWS} rows of {columns}")
        if top["stage"] != "6_final":
            print(f"  note: the top's cell area is that of {top['stage']}, before routing")
        print(f"  core {core_width:.3f} x {core_height:.3f} um, utilization {100 * top_used / free:.1f}% of the core less the tiles")
        print(f"  die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.3f}:1)")
        print(f"  channels {channel:.2f} um, spine {spine:.2f} um for SRAMs of {number(top, 'sram_height_um', arguments.top):.2f} um")
        print(f"  die_area_um2 {die_width * die_height:.1f}")
        if not 0 <= channel <= CHANNEL_LIMIT_UM:
            failures.append(f"the channels between tile columns come to {channel:.2f} um, outside 0 to {CHANNEL_LIMIT_UM:.0f}")
        if spine < number(top, "sram_height_um", arguments.top):
            failures.append(f"the spine of {spine:.2f} um is lower than the SRAMs")
    except Unreadable as error:
        failures.append(str(error))
    for text in failures:
        print(f"FAIL: {text}")
    print(f"outline: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
