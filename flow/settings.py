# ----------------------------------------------------------------
# settings.py
# Reads the flow's Tcl settings files in Python
# ----------------------------------------------------------------

import glob
import os
import re

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
SETTINGS_DIR = os.path.join(FLOW_DIR, "settings")
FLOORPLANS = ("block", "compact")


def floorplan():
    name = os.environ.get("FLOORPLAN", "block")
    if name not in FLOORPLANS:
        raise SystemExit(f"settings: FLOORPLAN must be one of {', '.join(FLOORPLANS)}, not {name}")
    return name


def split_tcl_list(text):
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            elif depth == 0:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def parse_value(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        inner = text[1:-1]
        if "{" in inner:
            return [parse_value("{" + item + "}") if " " in item else item
                    for item in split_tcl_list(inner)]
        return split_tcl_list(inner)
    try:
        return float(text) if re.search(r"[.eE]", text) else int(text)
    except ValueError:
        return text


# The floorplan's own folder is read after the shared files, so that its
# outline and any setting that it repeats take precedence.
def paths_of(names):
    own = os.path.join(SETTINGS_DIR, floorplan())
    if not names:
        return sorted(glob.glob(os.path.join(SETTINGS_DIR, "*.tcl"))) + sorted(glob.glob(os.path.join(own, "*.tcl")))
    paths = []
    for name in names:
        if os.path.isabs(name):
            paths.append(name)
            continue
        found = [path for path in (os.path.join(SETTINGS_DIR, name), os.path.join(own, name))
                 if os.path.isfile(path)]
        if not found:
            raise SystemExit(f"settings: {name} is in neither {SETTINGS_DIR} nor {own}")
        paths += found
    return paths


def read(*names):
    values = {}
    for path in paths_of(names):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*set\s+(\w+)\s+(.*?)\s*$", line)
                if match:
                    values[match.group(1)] = parse_value(match.group(2))
    return values
