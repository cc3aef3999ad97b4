#!/usr/bin/env python3
"""Draw a database's die, macros, cells, flip-flops, blockages and pins to a PNG.

Run with a Python that has the klayout module ($PYTHON_EXE):
    layout_picture.py DATABASE.odb PICTURE.png
"""

import os
import subprocess
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

DUMP = r"""
read_db $::env(MFC_PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(MFC_PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDFH* [$master getName]]} {
    set kind flop
  } elseif {[$master getType] ne "CORE"} {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
exit
"""

KINDS = ["die", "soft", "hard", "cell", "flop", "macro", "pin"]
COLOURS = {"die": 0x000000, "soft": 0xffd080, "hard": 0xff8080, "cell": 0x4060c0,
           "flop": 0x20a040, "macro": 0x303030, "pin": 0xe00000}
PIN_GROW = 800


def dump_boxes(database, boxes):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    env = dict(os.environ, MFC_PICTURE_DB=database, MFC_PICTURE_BOXES=boxes)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                   env=env, check=True, stdout=subprocess.DEVNULL)
    os.unlink(script.name)


def draw(boxes, picture):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(KINDS)}
    with open(boxes) as stream:
        for line in stream:
            kind, *numbers = line.split()
            x1, y1, x2, y2 = map(int, numbers)
            if kind == "pin":
                x1, y1, x2, y2 = x1 - PIN_GROW, y1 - PIN_GROW, x2 + PIN_GROW, y2 + PIN_GROW
            top.shapes(layers[kind]).insert(kdb.Box(x1, y1, x2, y2))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        kind = KINDS[properties.source_layer]
        properties.fill_color = COLOURS[kind]
        properties.frame_color = COLOURS[kind]
        properties.dither_pattern = 1 if kind == "die" else (2 if kind in ("soft", "hard") else 0)
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    view.save_image(picture, 700, 700)


def main():
    database, picture = sys.argv[1], sys.argv[2]
    with tempfile.TemporaryDirectory() as folder:
        boxes = os.path.join(folder, "boxes.txt")
        dump_boxes(database, boxes)
        draw(boxes, picture)
    if not os.path.getsize(picture):
        sys.exit(f"no picture written to {picture}")
    print(f"wrote {picture}")


if __name__ == "__main__":
    main()
