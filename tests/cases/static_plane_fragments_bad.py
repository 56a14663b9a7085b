#!/usr/bin/env python3
# Writes the bad input of the plane fragments check into a folder: a merged
# layout that holds a plane's Metal4 fragment alone, and a black-box run's
# report and markers beside it (the markers written after the layout)

import os
import shutil
import sys

import klayout.db as kdb

here = os.path.dirname(os.path.abspath(__file__))
folder = sys.argv[1]
os.makedirs(os.path.join(folder, "drc"), exist_ok=True)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("nif_top")
metal4 = layout.layer(50, 0)
# 0.2 x 0.71 um inside u_plane1, below the rule's 0.144 um2 with nothing merged
top.shapes(metal4).insert(kdb.DBox(1886.82, 1002.605, 1887.02, 1003.315))
# a shape in the channel between u_plane0 and u_plane1
top.shapes(metal4).insert(kdb.DBox(1160.0, 500.0, 1160.2, 500.7))
layout.write(os.path.join(folder, "merged.gds"))

shutil.copyfile(os.path.join(here, "static_plane_fragments_bad.lyrdb"), os.path.join(folder, "drc", "extra5.lyrdb"))
shutil.copyfile(os.path.join(here, "static_plane_fragments_bad.json"), os.path.join(folder, "report.json"))
