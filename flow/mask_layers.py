"""Mask layers that differ between two GDS files, for a metal-only ECO.

Reads the base GDS and the ECO GDS, takes the top cell of each (they must
carry the same name), XORs the two flat layouts layer by layer over every
layer/datatype present in either file, and compares their texts too. Each
differing layer is listed with its name from the KLayout technology of the
kit (the .lyt and the layer properties file beside it) and the area of its
XOR. The run passes (exit 0) only if every differing layer is a metal or via
layer that a metal-only ECO up to M5 may change (ECO_LAYERS below); it fails
with 1 on any other differing layer, and with 2 when it cannot run.
"""

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layers that a metal-only ECO up to M5 may change, by the kit's names, in
# every purpose (drawing, pin, label, net, blockage). V0 (18/*) is left out:
# in ASAP7 it is the contact from the local interconnect (LISD, LIG) to M1,
# the technology's connectivity calls it "contact", and the router has no
# V0, so only a change of the cells under the metal can move it.
ECO_LAYERS = ("M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4")
MAX_THREADS = 8


class CannotRun(Exception):
    pass


def default_lyt():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    return os.path.join(platform, "KLayout/asap7.lyt")


def layer_names(lyt_path):
    """(layer, datatype) -> (name, source) from the layer properties file
    named by the technology, then from the technology's own layer maps."""
    if not os.path.isfile(lyt_path):
        raise CannotRun(f"no technology file {lyt_path}")
    try:
        tech = ElementTree.parse(lyt_path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"cannot read {lyt_path}: {error}")
    lyp_name = tech.findtext("layer-properties_file")
    if not lyp_name:
        raise CannotRun(f"{lyt_path} names no layer properties file")
    lyp_path = os.path.join(os.path.dirname(lyt_path), lyp_name)
    if not os.path.isfile(lyp_path):
        raise CannotRun(f"no layer properties file {lyp_path}")

    names = {}
    try:
        properties = ElementTree.parse(lyp_path).getroot().iter("properties")
    except ElementTree.ParseError as error:
        raise CannotRun(f"cannot read {lyp_path}: {error}")
    for props in properties:
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", props.findtext("source") or "")
        name = (props.findtext("name") or "").strip()
        # "19   / 0     M1 drawing" gives "M1 drawing"
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), (name, os.path.basename(lyp_path)))

    # The LEF/DEF layer map ('M1.PIN : 19/251') and the connectivity symbols
    # (contact='18/0') name a few layers that the properties file does not.
    for text in [element.text or "" for element in tech.iter("layer-map")]:
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
            names.setdefault((int(layer), int(datatype)), (name, os.path.basename(lyt_path)))
    for element in tech.iter("symbols"):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", element.text or "")
        if match:
            names.setdefault((int(match.group(2)), int(match.group(3))), (match.group(1), os.path.basename(lyt_path)))
    return names, lyp_path


def eco_layer(name):
    """Whether a layer name is one of ECO_LAYERS in any purpose:
    'M3 drawing', 'M3 pin', 'M3.LABEL'."""
    return re.split(r"[\s.]", name, maxsplit=1)[0] in ECO_LAYERS


def read_gds(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no GDS file {path}")
    if os.path.getsize(path) == 0:
        raise CannotRun(f"empty GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if not tops:
        raise CannotRun(f"{path} has no top cell (empty GDS)")
    if len(tops) > 1:
        listed = sorted(cell.name for cell in tops)
        raise CannotRun(f"{path} has {len(tops)} top cells, not one: {' '.join(listed[:5])}{' ...' if len(listed) > 5 else ''}")
    top = tops[0]
    if top.bbox().empty():
        raise CannotRun(f"{path}: top cell {top.name} holds no shapes (empty GDS)")
    return layout, top


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def has_texts(layout, layer):
    """Whether any cell holds a text on the layer (cell by cell, not flat)"""
    for cell in layout.each_cell():
        shapes = cell.shapes(layer)
        if not shapes.is_empty() and any(True for _ in shapes.each(db.Shapes.STexts)):
            return True
    return False


def flat_texts(layout, top, layer):
    return Counter((text.string, text.x, text.y) for text in db.Texts(layout.begin_shapes(top, layer)).each())


TEXT_JOB = None


def text_difference(key):
    """Number of texts of a layer in one file and not the other (in a
    process of its own, which has the layouts of TEXT_JOB by the fork)"""
    base, base_top, base_layers, eco, eco_top, eco_layers = TEXT_JOB
    base_texts = flat_texts(base, base_top, base_layers[key])
    eco_texts = flat_texts(eco, eco_top, eco_layers[key])
    return sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("eco", help="GDS of the ECO")
    parser.add_argument("--out", required=True, help="text file with the list of differing layers")
    parser.add_argument("--lyt", default=default_lyt(), help="KLayout technology file (default $PLATFORM_DIR/KLayout/asap7.lyt)")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help=f"threads of the XOR (1 to {MAX_THREADS})")
    parser.add_argument("--tile", type=float, default=50.0, help="tile size of the XOR in um")
    args = parser.parse_args()
    threads = max(1, min(args.threads, MAX_THREADS))

    start = time.time()
    header = [f"# generated by flow/mask_layers.py from base {args.base} and ECO {args.eco}, layer names from {args.lyt}"]
    try:
        names, lyp_path = layer_names(args.lyt)
        header.append(f"# layer properties {lyp_path}")
        base, base_top = read_gds(args.base)
        eco, eco_top = read_gds(args.eco)
        if base_top.name != eco_top.name:
            raise CannotRun(f"top cells differ: {base_top.name} in {args.base}, {eco_top.name} in {args.eco}")
        if abs(base.dbu - eco.dbu) > 1e-12:
            raise CannotRun(f"database units differ: {base.dbu} um in {args.base}, {eco.dbu} um in {args.eco}")
    except CannotRun as error:
        return finish(args.out, header + [f"ERROR {error}"], 2)
    read_time = time.time() - start

    # Every layer of either file; a layer missing from one file is empty there
    base_layers, eco_layers = layer_keys(base), layer_keys(eco)
    keys = sorted(set(base_layers) | set(eco_layers))
    for key in keys:
        for layout, layers in ((base, base_layers), (eco, eco_layers)):
            if key not in layers:
                layers[key] = layout.layer(*key)

    # Texts (pin and label layers): the same strings at the same places,
    # one layer per process, before the XOR starts its threads
    text_keys = [key for key in keys if has_texts(base, base_layers[key]) or has_texts(eco, eco_layers[key])]
    global TEXT_JOB
    TEXT_JOB = (base, base_top, base_layers, eco, eco_top, eco_layers)
    text_diff = {}
    if text_keys:
        with multiprocessing.get_context("fork").Pool(min(threads, len(text_keys))) as pool:
            text_diff = dict(zip(text_keys, pool.map(text_difference, text_keys)))
    text_time = time.time() - start - read_time

    # Flat XOR of each layer in tiles, on several threads
    xor = {key: db.Region() for key in keys}
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(args.tile, args.tile)
    for number, key in enumerate(keys):
        processor.input(f"a{number}", base, base_top.cell_index(), base_layers[key])
        processor.input(f"b{number}", eco, eco_top.cell_index(), eco_layers[key])
        processor.output(f"x{number}", xor[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("mask layer XOR")
    xor_time = time.time() - start - read_time - text_time

    lines = header + [
        f"# top cell {base_top.name}, {len(keys)} layer/datatypes in either file, compared flat: polygon XOR and texts",
        f"# a metal-only ECO up to M5 may change {' '.join(ECO_LAYERS)} (all purposes); V0 (18/*), the contact from the local "
        "interconnect to M1, and every other layer must be identical",
        "# layer      name                     xor_area_um2  polygons  texts  verdict",
    ]
    offending, unnamed, differing = [], [], 0
    for key in keys:
        region = xor[key]
        texts = text_diff.get(key, 0)
        if region.is_empty() and texts == 0:
            continue
        differing += 1
        name = names.get(key, (None, None))[0]
        if name is None:
            verdict = "UNNAMED"
            unnamed.append(key)
        elif eco_layer(name):
            verdict = "allowed"
        else:
            verdict = "OFFENDING"
            offending.append(f"{key[0]}/{key[1]} ({name})")
        area = region.area() * base.dbu ** 2
        lines.append(f"{f'{key[0]}/{key[1]}':<10} {name or '?':<24} {area:13.6f} {region.count():9d} {texts:6d}  {verdict}")
    unnamed_same = [f"{k[0]}/{k[1]}" for k in keys if k not in names and k not in unnamed]
    if unnamed_same:
        lines.append(f"# identical in both files, with no name in the technology: {' '.join(unnamed_same)}")
    elapsed = time.time() - start
    lines.append(f"# run time {elapsed:.1f} s: read {read_time:.1f} s, texts {text_time:.1f} s on {len(text_keys)} layers, "
                 f"XOR {xor_time:.1f} s on {threads} threads in {args.tile:g} um tiles")

    if unnamed:
        lines.append(f"ERROR cannot name differing layers: {' '.join(f'{k[0]}/{k[1]}' for k in unnamed)}")
        status = 2
    elif offending:
        lines.append(f"FAIL {len(offending)} of {differing} differing layers are not metal or via up to M5/V4: {', '.join(offending)}")
        status = 1
    else:
        lines.append(f"PASS {differing} differing layers, all metal or via up to M5/V4")
        status = 0
    return finish(args.out, lines, status)


def finish(out, lines, status):
    for line in lines:
        print(line)
    if os.path.dirname(out):
        os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    # A crash must not pass for a layer that differs (1): it exits with 2
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        print("mask_layers: ERROR the comparison could not run", file=sys.stderr)
        sys.exit(2)
