"""Settings of flow/common.tcl for the Python checks."""

import os
import re

COMMON_TCL = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "common.tcl")


class SettingError(Exception):
    pass


def read_settings(path=COMMON_TCL):
    """Top-level 'set NAME VALUE' lines, with braced values that run over several lines."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SettingError(f"cannot read {path}: {error.strerror}")
    settings = {}
    index = 0
    while index < len(lines):
        match = re.match(r"set\s+(\w+)\s+(.*)$", lines[index])
        index += 1
        if not match:
            continue
        name, value = match.group(1), match.group(2).strip()
        if value.startswith("{"):
            text = value
            while text.count("{") > text.count("}") and index < len(lines):
                text += "\n" + lines[index]
                index += 1
            if text.count("{") != text.count("}") or not text.endswith("}"):
                raise SettingError(f"{path}: unbalanced braces in the value of {name}")
            value = text[1:-1]
        settings[name] = value
    return settings


def setting(name, path=COMMON_TCL):
    settings = read_settings(path)
    if name not in settings:
        raise SettingError(f"{path}: no setting {name}")
    return settings[name]


def words(value):
    """The words of a Tcl list without nested braces, comment lines left out."""
    kept = [line for line in value.splitlines() if not line.lstrip().startswith("#")]
    return " ".join(kept).split()


def spare_prefix(path=COMMON_TCL):
    prefix = setting("spare_prefix", path)
    if not re.fullmatch(r"\w+", prefix):
        raise SettingError(f"{path}: spare_prefix {prefix!r} is not a plain name")
    return prefix
