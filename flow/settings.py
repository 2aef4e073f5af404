import os
import re

FLOW = os.path.dirname(os.path.abspath(__file__))


def read_settings(design):
    """The plain 'set name value' lines of a level's settings file."""
    values = {}
    with open(os.path.join(FLOW, "settings", design + ".tcl")) as text:
        for line in text:
            match = re.match(r"set (\w+) (.*)$", line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values
