#!/usr/bin/env python3
"""Antenna ratios of a GDS, the SRAM macros' layouts included, by a strict copy of the kit's
antenna deck.

The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) lets a net pass on every layer
once any diffusion of 0.16 um2 or more is joined to it at all, so a driver or diode that only a
higher metal joins protects the gates on the lower metals too. The copy that this script writes
into its work folder at run time (the kit's file is read, not kept in the repository) counts a
driver or diode only from the metal that joins it: on each layer, a net's area counts unless
diffusion is joined through that layer or below. The three edits are the sed expressions below;
the script stops if any of them does not apply.

Every item that the deck reports is listed. A cumulative metal ratio (Ant.b) up to STAND (220,
against the technology's limit of 200) may stand, as the customer's note on this deck allows; any
other item, and any metal ratio above STAND, fails the check. A missing tool, deck, report or
report section, a time-out and an unparsed item fail it too.

--break runs the same check on a small layout made here instead: the 256x16 SRAM macro with a
Metal2 plate of 0.26 x 200.26 um on its A_ADDR[0] pin, which must fail.
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

SED = [
    "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
          "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]
STAND = 220.0
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"check-antenna-gds: FAIL: {message}")
    sys.exit(1)


def write_deck(work):
    decks = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                         "drc", "rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck {source}")
    deck = os.path.join(work, "strict.drc")
    expressions = SED + ["-e", f"s|^ *script_dir = .*|script_dir = '{decks}'|"]
    with open(deck, "w") as handle:
        subprocess.run(["sed", *expressions, source], stdout=handle, check=True)
    original = open(source).read()
    strict = open(deck).read()
    # each edit must have applied: the diode flag, the diode layer in each ratio, the ratio itself
    # and the folder of the deck's other files
    if "put('has_diode', 0)" not in strict:
        fail("the edit of the diode flag did not apply")
    if '{ "d" => diode, var =>' not in strict:
        fail("the edit that joins the diode layer to each ratio did not apply")
    if "area(d) > 0.16 ? 0 : area(#{var})" not in strict:
        fail("the edit of the ratio did not apply")
    if f"script_dir = '{decks}'" not in strict:
        fail("the edit of the deck's folder did not apply")
    changed = sum(1 for a, b in zip(original.splitlines(), strict.splitlines()) if a != b)
    if changed != 4:
        fail(f"the strict deck differs from the kit's in {changed} lines, not 4")
    return deck


def break_layout(work):
    import klayout.db as db
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds",
                        "RM_IHPSG13_1P_256x16_c2_bm_bist.gds")
    layout = db.Layout()
    layout.read(path)
    sram = layout.cell("RM_IHPSG13_1P_256x16_c2_bm_bist")
    top = layout.create_cell("antenna_break")
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans()))
    # A_ADDR[0] is RECT 114.6 0 114.86 0.26 on Metal2 in the macro's LEF; Metal2 is 10/0
    top.shapes(layout.layer(10, 0)).insert(db.DBox(114.6, -200.0, 114.86, 0.26))
    gds = os.path.join(work, "antenna_break.gds")
    layout.write(gds)
    return gds, "antenna_break"


def values(item):
    found = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("[#"):
            name, _, rest = text[2:].partition("]")
            kind, _, number = rest.strip().partition(":")
            if kind.strip() != "float":
                fail(f"unparsed value '{text}'")
            found[name] = float(number)
        elif text.startswith("polygon:") or text.startswith("box:"):
            found["shape"] = text.split(":", 1)[1].strip()
        else:
            fail(f"unparsed value '{text}'")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top", default="aisd")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    parser.add_argument("--break", dest="broken", action="store_true")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    if args.gds:
        args.gds = os.path.abspath(args.gds)
    os.makedirs(args.work, exist_ok=True)
    deck = write_deck(args.work)
    if args.broken:
        gds, top = break_layout(args.work)
    else:
        gds, top = args.gds, args.top
        if not gds or not os.path.isfile(gds):
            fail(f"no GDS {gds}")
    report = os.path.join(args.work, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(args.work, "klayout.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {args.timeout} s (log {log})")
    except FileNotFoundError:
        fail("klayout not found")
    if result.returncode != 0:
        fail(f"klayout ended with {result.returncode} (log {log})")
    if not os.path.isfile(report):
        fail(f"no report {report}")
    root = ET.parse(report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"no categories or items section in {report}")
    names = {c.findtext("name") for c in categories.iter("category")}
    for layer in METALS:
        if f"Ant.b_{layer}" not in names:
            fail(f"the report has no category Ant.b_{layer}")
    failures = []
    standing = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        found = values(item)
        shape = found.get("shape", "?")
        if category.startswith("Ant.b_") and category[6:] in METALS:
            tag = METALS[category[6:]]
            if tag not in found:
                fail(f"item of {category} without {tag}")
            ratio = found[tag]
            line = f"{category} ratio {ratio:.1f} at gate {shape}"
            (standing if ratio <= STAND else failures).append(line)
        elif category.startswith("Ant.d_") and category[6:] in VIAS:
            tag = VIAS[category[6:]]
            ratio = found.get(tag, float("nan"))
            failures.append(f"{category} ratio {ratio:.2f} at gate {shape}")
        else:
            failures.append(f"{category} at {shape}")
    print(f"check-antenna-gds: {gds} (top {top}): {len(items.findall('item'))} items, "
          f"{len(failures)} failing, {len(standing)} metal ratios over 200 up to {STAND:.0f}")
    for line in failures:
        print(f"failing: {line}")
    for line in standing:
        print(f"standing (up to {STAND:.0f} may stand): {line}")
    if failures:
        fail(f"{len(failures)} antenna items in {gds}")
    print(f"check-antenna-gds: PASS: {gds}")


if __name__ == "__main__":
    main()
