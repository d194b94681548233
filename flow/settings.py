# ----------------------------------------------------------------
# settings.py
# Reads the flow's Tcl settings files in Python
# ----------------------------------------------------------------

import glob
import os
import re

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
SETTINGS_DIR = os.path.join(FLOW_DIR, "settings")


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


def read(*names):
    values = {}
    paths = names or sorted(glob.glob(os.path.join(SETTINGS_DIR, "*.tcl")))
    for path in paths:
        if not os.path.isabs(path):
            path = os.path.join(SETTINGS_DIR, path)
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*set\s+(\w+)\s+(.*?)\s*$", line)
                if match:
                    values[match.group(1)] = parse_value(match.group(2))
    return values
