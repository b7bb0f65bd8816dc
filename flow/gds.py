import argparse
import re
import sys

import klayout.db as db


def read_def(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # the technology's own LEF paths count from the DEF's folder; name them all here
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF with the layouts of its cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = read_def(args)
    top = layout.top_cell()

    # cell layouts replace the abstracts that the LEF reader made
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    macros = lef_macros(args.lef)
    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        name = cell.name
        # vias that the DEF reader drew stay as they are
        if name not in macros:
            continue
        source = library.cell(name)
        if source is None:
            if allowed and allowed.fullmatch(name):
                print(f"gds: {name} has no layout and stays empty")
                cell.clear()
            else:
                missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)

    if missing:
        print("gds: no layout for " + ", ".join(sorted(missing)), file=sys.stderr)
        return 1

    layout.write(args.output)
    print(f"gds: wrote {args.output} with {len(list(top.each_child_cell()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
