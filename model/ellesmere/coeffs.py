import json
import pathlib

PATH = pathlib.Path(__file__).with_name("halfband_coeffs.json")
SCALE = 1 << 18


def load(path=PATH):
    filters = json.loads(pathlib.Path(path).read_text())["filters"]
    return {name: tuple(int(v) for v in entry["h"]) for name, entry in filters.items()}


_SETS = load()
HBA = _SETS["HBA"]
HBB = _SETS["HBB"]
HBC = _SETS["HBC"]
