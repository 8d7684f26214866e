#!/usr/bin/env python3
"""Floorplan of the 1.0 GHz grade: flow/floorplan.py with a higher band limit.

The grade's outline is sized at 52% starting utilization and 1.3 to 1, like
the base's. Its FMA band holds seven eighths of the cells, while the macro
rows keep their fixed height and hold few, so at the base's band limit of
55% the script would grow the outline to 50.9%. With the limit at 60% the
outline stays at 52%, and the search for the lowest limit that fits then
gives the FMA band the height that is left.
"""
import importlib.util
import pathlib
import sys

spec = importlib.util.spec_from_file_location(
    "floorplan", pathlib.Path(__file__).resolve().parent.parent / "flow" / "floorplan.py")
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)
floorplan.BAND_LIMIT = 0.60

if __name__ == "__main__":
    sys.exit(floorplan.main())
