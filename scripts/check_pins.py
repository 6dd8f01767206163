#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "3.3", 3: "2.5", 4: "3.3", 6: "2.5", 7: "3.3", 8: "3.3"}
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
SIDE_BANKS = {2, 3, 6, 7}

# name, direction, width, standard, bank of each bit, clock frequency in MHz
PORTS = [
    ("ref_clk", "input", 1, "LVCMOS33", [7], 100),
    ("adc0_dclk", "input", 1, "LVDS", [6], 200),
    ("adc0_data", "input", 8, "LVDS", [6] * 8, None),
    ("adc1_dclk", "input", 1, "LVDS", [6], 200),
    ("adc1_data", "input", 8, "LVDS", [6] * 8, None),
    ("adc2_dclk", "input", 1, "LVDS", [3], 200),
    ("adc2_data", "input", 8, "LVDS", [3] * 8, None),
    ("adc3_dclk", "input", 1, "LVDS", [3], 200),
    ("adc3_data", "input", 8, "LVDS", [3] * 8, None),
    ("adc_sync", "output", 2, "LVDS", [6, 3], None),
    ("adc_spi_sclk", "output", 2, "LVCMOS25", [6, 3], None),
    ("adc_spi_mosi", "output", 2, "LVCMOS25", [6, 3], None),
    ("adc_spi_miso", "input", 2, "LVCMOS25", [6, 3], None),
    ("adc_spi_cs_n", "output", 4, "LVCMOS25", [6, 6, 3, 3], None),
    ("sdram_clk", "output", 1, "LVCMOS33", [7], None),
    ("sdram_cke", "output", 1, "LVCMOS33", [7], None),
    ("sdram_cs_n", "output", 1, "LVCMOS33", [7], None),
    ("sdram_ras_n", "output", 1, "LVCMOS33", [7], None),
    ("sdram_cas_n", "output", 1, "LVCMOS33", [7], None),
    ("sdram_we_n", "output", 1, "LVCMOS33", [7], None),
    ("sdram_ba", "output", 2, "LVCMOS33", [7] * 2, None),
    ("sdram_a", "output", 13, "LVCMOS33", [7] * 13, None),
    ("sdram_dqm", "output", 4, "LVCMOS33", [7] * 4, None),
    ("sdram_dq", "inout", 32, "LVCMOS33", [0] * 32, None),
    ("usb_clk", "input", 1, "LVCMOS33", [1], 100),
    ("usb_data", "inout", 32, "LVCMOS33", [1] * 32, None),
    ("usb_be", "inout", 4, "LVCMOS33", [1] * 4, None),
    ("usb_txe_n", "input", 1, "LVCMOS33", [2], None),
    ("usb_rxf_n", "input", 1, "LVCMOS33", [2], None),
    ("usb_wr_n", "output", 1, "LVCMOS33", [2], None),
    ("usb_rd_n", "output", 1, "LVCMOS33", [2], None),
    ("usb_oe_n", "output", 1, "LVCMOS33", [2], None),
    ("usb_reset_n", "output", 1, "LVCMOS33", [2], None),
    ("tick_in", "input", 1, "LVCMOS33", [2], None),
    ("trig_in", "input", 1, "LVCMOS33", [2], None),
    ("trig_out", "output", 1, "LVCMOS33", [2], None),
    ("led", "output", 4, "LVCMOS33", [2] * 4, None),
]

ATTRIBUTE_VALUES = {
    "IO_TYPE": set(STANDARD_VCCIO),
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "DIFFRESISTOR": {"100", "OFF"},
}

NAME = r'"([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)"'
STATEMENTS = {
    "bank": re.compile(r"^BANK (\d+) VCCIO (\d\.\d) V;$"),
    "locate": re.compile(r'^LOCATE COMP ' + NAME + r' SITE "([A-Z]+\d+)";$'),
    "iobuf": re.compile(r'^IOBUF PORT ' + NAME + r'((?: [A-Z_]+=[A-Z0-9.]+)+);$'),
    "frequency": re.compile(r'^FREQUENCY PORT ' + NAME + r' (\d+(?:\.\d+)?) MHZ;$'),
}


class Faults:
    def __init__(self):
        self.messages = []

    def add(self, message):
        self.messages.append(message)


def find_iodb(explicit):
    candidates = []
    if explicit:
        candidates.append(Path(explicit))
    else:
        if os.environ.get("TRELLIS_DB"):
            candidates.append(Path(os.environ["TRELLIS_DB"]))
        ecppack = shutil.which("ecppack")
        if ecppack:
            candidates.append(Path(ecppack).resolve().parent.parent / "share/trellis/database")
        candidates += [Path("/usr/local/share/trellis/database"), Path("/usr/share/trellis/database")]
    for candidate in candidates:
        if candidate.is_file():
            return candidate
        path = candidate / "ECP5" / DEVICE / "iodb.json"
        if path.is_file():
            return path
    return None


def load_package(iodb_path):
    database = json.loads(iodb_path.read_text())
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in database["pio_metadata"]}
    by_position = {}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        info = metadata.get(key, {})
        pins[name] = {
            "row": key[0], "col": key[1], "pio": key[2],
            "bank": info.get("bank"), "function": info.get("function", ""),
        }
        by_position[key] = name
    for name, pin in pins.items():
        partner = {"A": "B", "C": "D", "B": "A", "D": "C"}[pin["pio"]]
        pin["partner"] = by_position.get((pin["row"], pin["col"], partner))
    return pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_top_ports(path, module, faults):
    text = strip_comments(path.read_text())
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not match:
        faults.add(f"{path}: module {module} not found")
        return None
    header = text[match.end():].lstrip()
    if header.startswith("#"):
        header = header[1:].lstrip()
        depth = 0
        for position, character in enumerate(header):
            depth += {"(": 1, ")": -1}.get(character, 0)
            if depth == 0:
                break
        if not header.startswith("(") or depth != 0:
            faults.add(f"{path}: parameter list of {module} is not closed")
            return None
        header = header[position + 1:].lstrip()
    if not header.startswith("("):
        faults.add(f"{path}: module {module} has no ANSI port list")
        return None
    end = header.find(");")
    if end < 0:
        faults.add(f"{path}: port list of {module} is not closed")
        return None
    entry_pattern = re.compile(
        r"^(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|tri|var)\s+)*(?:signed\s+)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)$")
    ports = {}
    direction = None
    for entry in header[1:end].split(","):
        entry = " ".join(entry.split())
        found = entry_pattern.match(entry)
        if not found:
            faults.add(f"{path}: cannot parse port declaration '{entry}'")
            continue
        if found.group(1):
            direction = found.group(1)
        if direction is None:
            faults.add(f"{path}: port '{entry}' has no direction")
            continue
        msb, lsb = found.group(2), found.group(3)
        if msb is not None and int(lsb) != 0:
            faults.add(f"{path}: port {found.group(4)} must be numbered down to bit 0")
        width = int(msb) + 1 if msb is not None else 1
        ports[found.group(4)] = (direction, width, msb is not None)
    return ports


def compare_ports(top_ports, path, faults):
    planned = {name: (direction, width) for name, direction, width, *_ in PORTS}
    for name, (direction, width, _) in top_ports.items():
        if name not in planned:
            faults.add(f"{path}: port {name} is not in the pin plan")
        elif planned[name] != (direction, width):
            faults.add(f"{path}: port {name} is {direction} [{width}], the pin plan has "
                       f"{planned[name][0]} [{planned[name][1]}]")
    for name in planned:
        if name not in top_ports:
            faults.add(f"{path}: pin plan port {name} is missing from the top level")


def port_bits(top_ports):
    bits = {}
    vectors = {name: vector for name, (_, _, vector) in (top_ports or {}).items()}
    for name, direction, width, standard, banks, frequency in PORTS:
        vector = vectors.get(name, width > 1)
        for index in range(width):
            bit = f"{name}[{index}]" if vector else name
            bits[bit] = {"port": name, "direction": direction, "standard": standard,
                         "bank": banks[index], "frequency": frequency}
    return bits


def parse_lpf(path, faults):
    statements = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        for kind, pattern in STATEMENTS.items():
            found = pattern.match(text)
            if found:
                statements.append((number, kind, found.groups()))
                break
        else:
            faults.add(f"{path}:{number}: cannot parse '{text}'")
    return statements


def check(lpf_path, pins, bits, faults):
    statements = parse_lpf(lpf_path, faults)
    banks = {}
    sites = {}
    attributes = {}
    frequencies = {}

    for number, kind, groups in statements:
        where = f"{lpf_path}:{number}"
        if kind == "bank":
            bank, voltage = int(groups[0]), groups[1]
            if bank in banks:
                faults.add(f"{where}: bank {bank} supply given twice")
            banks[bank] = voltage
            if BANK_VCCIO.get(bank) != voltage:
                faults.add(f"{where}: bank {bank} at {voltage} V, planned {BANK_VCCIO.get(bank)} V")
            continue
        name = groups[0]
        if name not in bits:
            faults.add(f"{where}: {name} is not a top-level port")
            continue
        if kind == "locate":
            if name in sites:
                faults.add(f"{where}: {name} located twice")
            sites[name] = (groups[1], where)
        elif kind == "iobuf":
            if name in attributes:
                faults.add(f"{where}: {name} has two IOBUF statements")
            values = {}
            for setting in groups[1].split():
                key, value = setting.split("=", 1)
                if key not in ATTRIBUTE_VALUES:
                    faults.add(f"{where}: unknown attribute {key}")
                elif value not in ATTRIBUTE_VALUES[key]:
                    faults.add(f"{where}: {key}={value} is not allowed")
                values[key] = value
            attributes[name] = (values, where)
        elif kind == "frequency":
            frequencies[name] = (float(groups[1]), where)

    for bank in BANK_VCCIO:
        if bank not in banks:
            faults.add(f"{lpf_path}: bank {bank} supply is not stated")

    used = {}
    for name, (site, where) in sites.items():
        if site in used:
            faults.add(f"{where}: site {site} already used by {used[site]}")
        used[site] = name

    for name, plan in bits.items():
        if name not in sites:
            faults.add(f"{lpf_path}: port {name} has no site")
            continue
        site, where = sites[name]
        pin = pins.get(site)
        if pin is None:
            faults.add(f"{where}: site {site} of {name} is not a {PACKAGE} I/O pin")
            continue

        if pin["bank"] != plan["bank"]:
            faults.add(f"{where}: {name} on {site} in bank {pin['bank']}, planned bank {plan['bank']}")

        values, iobuf_where = attributes.get(name, ({}, where))
        standard = values.get("IO_TYPE")
        if name not in attributes or standard is None:
            faults.add(f"{where}: port {name} has no IO_TYPE")
        elif standard != plan["standard"]:
            faults.add(f"{iobuf_where}: {name} is {standard}, planned {plan['standard']}")
        if standard and pin["bank"] in BANK_VCCIO and STANDARD_VCCIO[standard] != BANK_VCCIO[pin["bank"]]:
            faults.add(f"{iobuf_where}: {name} {standard} needs {STANDARD_VCCIO[standard]} V, "
                       f"bank {pin['bank']} is at {BANK_VCCIO[pin['bank']]} V")
        if "DRIVE" in values and standard != "LVCMOS33":
            faults.add(f"{iobuf_where}: DRIVE on {name} is only supported on 3.3 V pins")
        if "DIFFRESISTOR" in values and not (standard == "LVDS" and plan["direction"] == "input"):
            faults.add(f"{iobuf_where}: DIFFRESISTOR on {name} is only for LVDS inputs")

        if standard == "LVDS":
            if pin["bank"] not in SIDE_BANKS:
                faults.add(f"{where}: LVDS {name} on {site} is not on a left or right bank")
            if pin["pio"] not in "AC":
                faults.add(f"{where}: LVDS {name} on {site} is a complement pin (PIO {pin['pio']})")
            elif plan["direction"] != "input" and pin["pio"] != "A":
                faults.add(f"{where}: true LVDS output {name} on {site} must be on PIO A")
            partner = pin["partner"]
            if partner is None:
                faults.add(f"{where}: LVDS {name} on {site} has no complement pin in the package")
            elif partner in used:
                faults.add(f"{where}: complement {partner} of {name} is used by {used[partner]}")

        if plan["frequency"] is not None:
            function = pin["function"]
            clock_pin = function.startswith("PCLKT") or re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function)
            if not clock_pin:
                faults.add(f"{where}: clock {name} on {site} is not a PCLK or PLL input pin")
            if name not in frequencies:
                faults.add(f"{lpf_path}: clock {name} has no FREQUENCY")
            elif frequencies[name][0] != plan["frequency"]:
                faults.add(f"{frequencies[name][1]}: {name} at {frequencies[name][0]:g} MHz, "
                           f"planned {plan['frequency']} MHz")
        elif name in frequencies:
            faults.add(f"{frequencies[name][1]}: FREQUENCY on {name}, which is not a clock")

    return len(sites)


def main():
    parser = argparse.ArgumentParser(description="Check the pin constraints against the pin and bank plan.")
    parser.add_argument("--lpf", default=str(ROOT / "constraints/ellesmere.lpf"))
    parser.add_argument("--top", default=str(ROOT / "rtl/top/ellesmere_top.sv"))
    parser.add_argument("--module", default="ellesmere_top")
    parser.add_argument("--iodb", help="Trellis database folder or iodb.json")
    arguments = parser.parse_args()

    faults = Faults()
    iodb = find_iodb(arguments.iodb)
    if iodb is None:
        print("check_pins: Trellis iodb.json for LFE5U-85F not found", file=sys.stderr)
        return 2
    lpf_path = Path(arguments.lpf)
    if not lpf_path.is_file():
        print(f"check_pins: {lpf_path} not found", file=sys.stderr)
        return 2
    pins = load_package(iodb)

    top_path = Path(arguments.top)
    top_ports = None
    if top_path.is_file():
        top_ports = read_top_ports(top_path, arguments.module, faults)
        if top_ports is not None:
            compare_ports(top_ports, top_path, faults)
        source = f"ports of {top_path.name}"
    else:
        source = "pin plan table (no top level yet)"

    count = check(lpf_path, pins, port_bits(top_ports), faults)

    for message in faults.messages:
        print(f"check_pins: {message}", file=sys.stderr)
    if faults.messages:
        print(f"check_pins: FAIL, {len(faults.messages)} faults", file=sys.stderr)
        return 1
    print(f"check_pins: ok, {count} pins against the {source}, {DEVICE} {PACKAGE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
