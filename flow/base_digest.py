import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
               "TopMetal1", "TopVia2", "TopMetal2"]
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def digest(lines):
    sha = hashlib.sha256()
    for line in lines:
        sha.update(line.encode())
        sha.update(b"\n")
    return "sha256:" + sha.hexdigest()


# DEF INSTANCES
def def_instances(path):
    rows = []
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        if declared is None:
            sys.exit(f"{path}: no COMPONENTS section")
        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            fields = statement.split()
            placement = PLACEMENT.search(statement)
            where = " ".join(placement.groups()) if placement else "unplaced"
            rows.append(f"{fields[1]} {fields[2]} {where}")
            statement = ""
    if len(rows) != declared:
        sys.exit(f"{path}: {len(rows)} components read, {declared} declared")
    return rows


# GDS BASE LAYERS
# Each cell is read once, with its own shapes and its own instances, so the macros' hierarchy is never flattened.
def gds_entries(path, names):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    cells = sorted([top] + [layout.cell(index) for index in top.called_cells()], key=lambda cell: cell.name)

    metal_numbers = {number for (number, _datatype), name in names.items() if name.split(".")[0] in METAL_STACK}
    base = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in metal_numbers:
            base[index] = (info.layer, info.datatype, names.get((info.layer, info.datatype), "unnamed"))

    entries = {}
    for index, (number, datatype, name) in sorted(base.items(), key=lambda item: item[1]):
        lines = []
        count = 0
        for cell in cells:
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                lines += [f"cell {cell.name}"] + shapes
                count += len(shapes)
        if count:
            entries[f"layer {number}/{datatype} {name}"] = f"{count} {digest(lines)}"

    # Via cells hold only metal and via shapes, so their placements are left out with them.
    with_base = {cell.cell_index() for cell in cells
                 if any(not cell.bbox(index).empty() for index in base)}
    placements = []
    for cell in cells:
        for instance in cell.each_inst():
            if instance.cell_index in with_base:
                array = ""
                if instance.is_regular_array():
                    array = f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
                placements.append(f"{cell.name} {instance.cell.name} {instance.cplx_trans}{array}")
    placements.sort()
    entries["placements"] = f"{len(placements)} {digest(placements)}"
    kept = [f"{number}/{datatype} {name}" for number, datatype, name in sorted(base.values())]
    return entries, kept, sorted(metal_numbers)


def read_digest(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                key, count, sha = line.rsplit(maxsplit=2)
                entries[key] = f"{count} {sha}"
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--output", help="digest file to write")
    parser.add_argument("--compare", help="committed digest that the layout must match")
    options = parser.parse_args()
    start = time.time()

    names = layer_names(options.layers)
    missing = [name for name in METAL_STACK if not any(full.split(".")[0] == name for full in names.values())]
    if missing:
        sys.exit(f"{options.layers}: no {', '.join(missing)}")
    if options.compare:
        try:
            committed = read_digest(options.compare)
        except (OSError, ValueError) as error:
            sys.exit(f"base digest: cannot read {options.compare}: {error}")

    instances = sorted(def_instances(options.def_file))
    entries = {"instances": f"{len(instances)} {digest(instances)}"}
    layer_entries, kept, metal_numbers = gds_entries(options.gds_file, names)
    entries.update(layer_entries)

    metal = ", ".join(f"{name} {number}" for name in METAL_STACK for (number, datatype), full in names.items()
                      if full == f"{name}.drawing")
    lines = [f"# Generated by flow/base_digest.py (make base-digest) from {options.def_file} and "
             f"{options.gds_file}. Do not edit.",
             f"# Base layers are every GDS layer but the metal and via layers in all their datatypes ({metal}).",
             "# Each line gives a count and the SHA-256 of the sorted records."]
    lines += [f"{key} {value}" for key, value in entries.items()]
    if options.output:
        with open(options.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"base layers: {'; '.join(kept)}")
    print(f"left out as metal and via: layers {' '.join(str(number) for number in metal_numbers)}")
    print(f"{len(instances)} instances, {entries['placements'].split()[0]} placements, {len(kept)} base layers "
          f"({time.time() - start:.0f} s)")

    if not options.compare:
        return 0
    differences = []
    for key in list(committed) + [key for key in entries if key not in committed]:
        then, now = committed.get(key, "absent"), entries.get(key, "absent")
        if then != now:
            differences.append(f"  {key}: {then} in {options.compare}, {now} now")
    if differences:
        print(f"base digest: {len(differences)} of {len(committed)} entries differ from {options.compare}")
        print("\n".join(differences))
        print("BASE DIGEST FAIL: the base is not the one of the committed digest")
        return 1
    print(f"BASE DIGEST PASS: {len(entries)} entries equal to {options.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
