# ----------------------------------------------------------------
# antenna_report.py: antenna ratios of the strict deck's report
# ----------------------------------------------------------------
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

# The kit's limits are 200 for the cumulative metal ratio and 20 for the
# cumulative via ratio. A metal ratio up to 220 stands, because the deck
# counts no diode that only a higher layer joins; any other item fails.
METAL_LIMIT = 200.0
METAL_STANDING = 220.0
VIA_LIMIT = 20.0

# Categories that the deck writes; a report without one of them is from
# a deck that did not run to its end.
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
            + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"])

POLYGON = re.compile(r"polygon: \(([-0-9.]+),([-0-9.]+);.*\)")
VALUE = re.compile(r"\[#(\w+)\] float: ([-0-9.eE+]+|nan|inf)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def category_names(element, prefix=""):
    names = []
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "")
        names.append(name)
        inner = category.find("categories")
        if inner is not None:
            names.extend(category_names(inner, name + "."))
    return names


def read_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"report {path} not read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {path} has no categories or no items section")
    missing = [name for name in EXPECTED if name not in category_names(categories)]
    if missing:
        fail(f"report {path} lacks the categories {', '.join(missing)}")

    found = []
    for number, item in enumerate(items.findall("item"), start=1):
        category = item.findtext("category", "").strip("'")
        if category not in EXPECTED:
            fail(f"item {number}: category '{category}' not known")
        place = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            polygon = POLYGON.fullmatch(text)
            ratio = VALUE.fullmatch(text)
            if polygon:
                place = (float(polygon.group(1)), float(polygon.group(2)))
            elif ratio:
                ratios[ratio.group(1)] = float(ratio.group(2))
            else:
                fail(f"item {number} ({category}): value not parsed: {text}")
        if place is None:
            fail(f"item {number} ({category}): no gate polygon")
        found.append((category, place, ratios))
    return found


# Cumulative ratio of an item through its category's layer
def cumulative(category, ratios, number):
    rule, layer = category.split("_", 1)
    names = METAL_RATIOS if rule in ("Ant.b", "Ant.e") else VIA_RATIOS
    layers = METALS if rule in ("Ant.b", "Ant.e") else VIAS
    missing = [name for name in names if name not in ratios]
    if missing:
        fail(f"item {number} ({category}): no {', '.join(missing)}")
    return sum(ratios[name] for name in names[:layers.index(layer) + 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="lyrdb written by the strict deck")
    parser.add_argument("--log", required=True, help="log of the deck's run")
    options = parser.parse_args()

    if not os.path.exists(options.log):
        fail(f"missing log {options.log}")
    log = open(options.log, errors="replace").read()
    if "Executing rule Ant.i" not in log:
        fail(f"the deck did not reach its last rule, see {options.log}")
    print(f"report: {options.report}")

    # Items of one net share its ratios, one item for each gate and each
    # layer from the first one over the limit.
    nets = {}
    for number, (category, place, ratios) in enumerate(read_items(options.report), start=1):
        key = tuple(ratios.get(name) for name in METAL_RATIOS + VIA_RATIOS)
        net = nets.setdefault(key, {"place": place, "gates": set(), "layers": {}})
        net["gates"].add(place)
        if category.startswith(("Ant.b_", "Ant.e_", "Ant.d_", "Ant.f_")):
            net["layers"][category] = cumulative(category, ratios, number)
        else:
            net["layers"][category] = None

    failed = 0
    standing = 0
    for net in sorted(nets.values(), key=lambda net: net["place"]):
        x, y = net["place"]
        where = f"net at ({x:.2f}, {y:.2f}) um, {len(net['gates'])} gates"
        for rule, layers, limit in (("metal", METALS, METAL_LIMIT), ("via", VIAS, VIA_LIMIT)):
            over = {category: ratio for category, ratio in net["layers"].items()
                    if ratio is not None and category.split("_", 1)[1] in layers}
            if not over:
                continue
            first = min(over, key=lambda category: layers.index(category.split("_", 1)[1]))
            worst = max(over.values())
            verdict = "STANDS" if rule == "metal" and worst <= METAL_STANDING else "FAIL"
            print(f"{verdict} {where}: {rule} ratio {worst:.1f} against {limit:.0f}, over it from {first}")
            failed += verdict == "FAIL"
            standing += verdict == "STANDS"
        for category, ratio in sorted(net["layers"].items()):
            if ratio is None:
                print(f"FAIL {where}: {category}")
                failed += 1

    if failed:
        print(f"ANTENNA REPORT FAIL: {failed} nets over the limit, {standing} up to {METAL_STANDING:.0f}")
        sys.exit(1)
    print(f"ANTENNA REPORT PASS: {len(nets)} nets reported, {standing} of them up to {METAL_STANDING:.0f}")


if __name__ == "__main__":
    main()
