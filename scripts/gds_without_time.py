# GDS rewrite without write times

import sys

import klayout.db as db

# Read the stream and write it back with its dates left at zero, so that an
# unchanged layout streams to the same bytes and its sign-off run stays valid
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"gds_without_time: {path} rewritten with {layout.cells()} cells")
