"""Usage: merge_gds.py FINAL.def OUT.gds"""

import os
import re
import subprocess
import sys

import klayout.db as kdb

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
NAMES = ["top_module", "tech_lef", "cell_lefs", "macro_lefs", "cell_gds_files", "layer_map", "empty_gds_masters"]


def read_settings():
    script = "source {%s}\n" % SETTINGS
    for name in NAMES:
        script += "puts [join [concat %s $%s] \\t]\n" % (name, name)
    # settings.tcl makes the layout folder; point it at a scratch one
    env = dict(os.environ, LAYOUT_DIR=os.environ.get("TMPDIR", "/tmp"))
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True, env=env).stdout
    values = {}
    for line in text.splitlines():
        name, *words = line.split("\t")
        values[name] = words
    return values


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, gds_path = sys.argv[1:]
    settings = read_settings()
    design = settings["top_module"][0]
    lefs = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
    empty_allowed = [re.compile(pattern) for pattern in settings["empty_gds_masters"]]

    technology = kdb.Technology.create_technology("spurwing_merge")
    technology.load(settings["layer_map"][0])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.paths_relative_to_cwd = True
    # the DEF gives placement and wiring; cell contents come from the GDS below
    lefdef.macro_resolution_mode = 1

    layout = kdb.Layout()
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        sys.exit("merge: the DEF has no cell %s" % design)

    masters = set()
    for path in lefs:
        masters |= lef_macros(path)
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & masters:
        layout.cell(name).clear()
    print("merge: %d masters used, their LEF views cleared" % len(used & masters))

    for path in settings["cell_gds_files"]:
        layout.read(path)
        print("merge: read %s" % path)

    missing = []
    empty = []
    for name in sorted(used & masters):
        cell = layout.cell(name)
        if not cell.bbox().empty():
            continue
        if any(pattern.fullmatch(name) for pattern in empty_allowed):
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit("merge: no layout for %s" % ", ".join(missing))
    if empty:
        print("merge: left empty by rule: %s" % ", ".join(empty))

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(gds_path, save)
    print("merge: wrote %s with %d cells under %s" % (gds_path, len(top.called_cells()), design))


if __name__ == "__main__":
    main()
