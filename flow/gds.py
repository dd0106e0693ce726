# -----------------------------------------------------------------------------
# gds.py  Final GDS from the DEF and the cell layouts
# -----------------------------------------------------------------------------

import os
import sys
import tempfile

import pya


def fail(message):
    print(f"gds: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_logged(layout, path, options):
    """Read a file into the layout and return the reader's warnings.

    KLayout prints its reader warnings to standard output and goes on, so
    both streams are caught while the file is read.
    """
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile() as log:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for handle in saved:
                os.close(handle)
        log.seek(0)
        text = log.read().decode(errors="replace")
    return [line for line in text.splitlines()
            if "warning" in line.lower() or "error" in line.lower()]


def report_warnings(path, warnings):
    if not warnings:
        return
    distinct = sorted({line.split(" (line=")[0] for line in warnings})
    for line in distinct[:20]:
        print(f"gds: {line}", file=sys.stderr)
    fail(f"{len(warnings)} reader warnings on {path}, "
         f"{len(distinct)} distinct, the first listed above")


# =============================================================================
# Settings
# =============================================================================
settings = globals()
for name in ("in_def", "out_gds", "top", "tech_file", "lef_files", "gds_files"):
    if not settings.get(name):
        fail(f"-rd {name}=... is missing")

lef_paths = [os.path.abspath(path) for path in lef_files.split()]
gds_paths = [os.path.abspath(path) for path in gds_files.split()]
for path in [in_def, tech_file] + lef_paths + gds_paths:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# =============================================================================
# DEF with its LEF
# =============================================================================
# The .lyt names its LEF files relative to the DEF's folder, where none lie.
# Absolute paths replace them, and no stray LEF beside the DEF is read.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
report_warnings(in_def, read_logged(layout, in_def, options))

top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{in_def} has no design {top}")

# The reader draws placement blockages and regions on layers of its own
# numbering, which the kit does not have
for index in layout.layer_indexes():
    if layout.get_info(index).name in ("PLACEMENT_BLK", "REGIONS"):
        layout.delete_layer(index)

# Cells and vias of the top
children = [layout.cell(index) for index in top_cell.each_child_cell()]
masters = sorted(cell.name for cell in children if not cell.name.startswith("VIA_"))
vias = sorted(cell.name for cell in children if cell.name.startswith("VIA_"))

# Die outline
die = pya.Box()
outline = layout.find_layer(pya.LayerInfo(235, 4))
if outline is not None:
    die = top_cell.bbox_per_layer(outline)
if die.empty():
    fail(f"{in_def} gave no die outline")

# =============================================================================
# Cell layouts
# =============================================================================
# The two SRAM files share ten bit-cell and periphery cells, which are
# identical, so a later copy overwrites an earlier one instead of doubling it
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell

drawn = set()
for path in gds_paths:
    library = pya.Layout()
    report_warnings(path, read_logged(library, path, pya.LoadLayoutOptions()))
    drawn.update(cell.name for cell in library.each_cell())
    report_warnings(path, read_logged(layout, path, gds_options))

missing = [name for name in masters if name not in drawn]
if missing:
    fail(f"{len(missing)} cells of the DEF have no GDS: {' '.join(missing[:20])}")

# =============================================================================
# Top cell and checks
# =============================================================================
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(top_cell)

empty = sorted(cell.name for cell in final.each_cell()
               if cell.cell_index() != final_top.cell_index()
               and (cell.is_empty() or cell.is_ghost_cell()))
if empty:
    fail(f"{len(empty)} cells are empty: {' '.join(empty[:20])}")

bbox = final_top.bbox()
if not bbox.inside(die):
    fail(f"top cell {bbox.to_dtype(final.dbu)} reaches outside the die {die.to_dtype(final.dbu)}")

instances = sum(1 for _ in final_top.each_inst())
print(f"gds: {top}, {len(masters)} cell masters, {instances} instances, {len(vias)} via cells")
print(f"gds: die {die.to_dtype(final.dbu)}, top cell {bbox.to_dtype(final.dbu)} um")

# =============================================================================
# Output
# =============================================================================
final.write(out_gds)
print(f"gds: wrote {out_gds}, {os.path.getsize(out_gds) / 1e6:.1f} MB")
