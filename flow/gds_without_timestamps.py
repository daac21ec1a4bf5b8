"""Writes a GDS again without timestamps, so that the same layout always gives the same bytes.

Run as: klayout -zz -rd gds=FILE -r flow/gds_without_timestamps.py
"""

import os

import pya

path = gds  # noqa: F821, set by -rd
layout = pya.Layout()
layout.read(path)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
partial = path + ".partial"
layout.write(partial, options)
os.replace(partial, path)
print(f"[INFO] {path}: {layout.cells()} cells written without timestamps")
