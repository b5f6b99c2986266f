"""Stream the final DEF to GDS with the kit's cell layouts merged in."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METAL_LAYERS = [19, 20] + [10 * level for level in range(3, 10)]


def tcl_list(text, name):
    match = re.search(r"^set %s \{(.*?)\}" % name, text, re.M)
    if not match:
        sys.exit(f"merge_gds: {name} is missing from files.tcl")
    return match.group(1).split()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tech-dir", type=Path, required=True)
parser.add_argument("--def", dest="def_file", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--platform", type=Path, default=PLATFORM)
args = parser.parse_args()

files = (args.tech_dir / "files.tcl").read_text()
lef_files = [str(Path(path).resolve()) for path in
             tcl_list(files, "tech_lef") + tcl_list(files, "cell_lefs") + tcl_list(files, "macro_lefs")]
macros = {Path(path).stem for path in tcl_list(files, "macro_lefs")}

# DEF with the platform's layer map
# The LEF paths are given whole, because the map's own paths count from the
# folder of the DEF, and vias go missing without a warning when they miss.
technology = db.Technology()
technology.load(str(args.platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.paths_relative_to_cwd = True
layout = db.Layout()
layout.read(str(args.def_file), options)
top = layout.top_cell()

# Cell layouts from the kit
cell_gds = sorted((args.platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds"))
library = db.Layout()
for path in cell_gds:
    library.read(str(path))
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if "_ASAP7_75t_" not in cell.name:
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    sys.exit(f"merge_gds: no layout in the kit for {', '.join(sorted(missing)[:10])}")

# Macros
# The four SRAM macros have no layout in the kit. Their cells stay in place
# and empty, so that the decks take them as black boxes by their LEF pins
# rather than reading the abstract's obstructions as metal.
for name in macros:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()

# Pins
# The DEF's pin shapes come in on the pin datatype alone, which the DRC deck
# does not read, so each is copied to the drawn datatype of its layer.
for number in METAL_LAYERS:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawn = layout.layer(number, DRAWN_DATATYPE)
    top.shapes(drawn).insert(top.shapes(pins))

layout.write(str(args.out))
print(f"merge_gds: {replaced} cells from {len(cell_gds)} libraries, {len(macros)} empty macros, dbu {layout.dbu}")
