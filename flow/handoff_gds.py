"""Hand-off GDS read-back"""

import argparse
import os
import sys

import klayout.db as db


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"{path} is missing or empty")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description="Open the hand-off layouts and check that the top holds the lanes")
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane-cell", default="chk_lane")
    parser.add_argument("--top-cell", default="chk_top")
    args = parser.parse_args()

    # Open the lane's layout
    lane_layout, lane = read(args.lane)
    if lane.name != args.lane_cell:
        raise ValueError(f"{args.lane} has the top cell {lane.name}, not {args.lane_cell}")
    lane_instances = lane.child_instances()
    lane_shapes = own_shapes(lane_layout, lane)
    if not lane_instances or not lane_shapes:
        raise ValueError(f"{args.lane} has {lane_instances} instances and {lane_shapes} shapes in {lane.name}")
    print(f"read-back: {args.lane}, top cell {lane.name}, {lane_layout.cells()} cells, "
          f"{lane_instances} instances and {lane_shapes} shapes of its own")

    # Open the top's and find the lanes merged into it
    top_layout, top = read(args.top)
    if top.name != args.top_cell:
        raise ValueError(f"{args.top} has the top cell {top.name}, not {args.top_cell}")
    merged = top_layout.cell(args.lane_cell)
    if merged is None:
        raise ValueError(f"{args.top} holds no cell {args.lane_cell}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == args.lane_cell)
    if not placed:
        raise ValueError(f"{args.top} places no {args.lane_cell}")
    merged_instances = merged.child_instances()
    merged_shapes = own_shapes(top_layout, merged)
    scale = lane_layout.dbu / top_layout.dbu
    if (merged_instances, merged_shapes) != (lane_instances, lane_shapes):
        raise ValueError(f"{args.lane_cell} in {args.top} has {merged_instances} instances and {merged_shapes} shapes, "
                         f"the lane's own layout {lane_instances} and {lane_shapes}: the merge is incomplete")
    if merged.bbox() != lane.bbox().transformed(db.ICplxTrans(scale)):
        raise ValueError(f"{args.lane_cell} in {args.top} spans {merged.bbox()}, the lane's own layout {lane.bbox()}")
    print(f"read-back: {args.top}, top cell {top.name}, {top_layout.cells()} cells, {placed} x {args.lane_cell} "
          f"with the lane's {merged_instances} instances and {merged_shapes} shapes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR: read-back: {error}")
        sys.exit(1)
