#!/usr/bin/env python3
# ===================================================================
# check_lpf.py : pin, I/O standard and bank checks on the LPF
# ===================================================================

import json
import re
import sys

VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
# Clock frequencies of the grade-8 image, from the specification's clock table
CLOCKS = {("PORT", "ref_clk"): 25.0, ("NET", "clk_core"): 105.0,
          ("NET", "clk_sdram"): 125.0, ("NET", "clk_sdram_cap_a"): 125.0,
          ("NET", "clk_sdram_cap_b"): 125.0, ("NET", "clk_rx"): 80.0, ("NET", "eclk_rx"): 280.0,
          ("NET", "clk_tx"): 80.0, ("NET", "eclk_tx"): 280.0}


def top_ports(path):
    """Port bits of the hardware build, word-link ports left out."""
    text = open(path).read()
    text = re.sub(r"`ifdef\s+SBM_WORD_LINK.*?`endif", "", text, flags=re.S)
    header = text[text.index("module sbm_top"):]
    header = header[header.index(") (") + 3:header.index(");")]
    ports = {}
    for line in header.splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not match:
            raise SystemExit("check_lpf: cannot parse port line: %s" % line)
        direction, _, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(int(lsb), int(msb) + 1):
                ports["%s[%d]" % (name, bit)] = direction
    return ports


def package_sites(path):
    """Pin name to (bank, pio letter, row, column) for CABGA554."""
    database = json.load(open(path))
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for pin, where in database["packages"]["CABGA554"].items():
        m = meta[(where["row"], where["col"], where["pio"])]
        sites[pin] = (m["bank"], where["pio"], where["row"], where["col"])
    return sites


def main():
    lpf_path, top_path, iodb_path = sys.argv[1:4]
    ports = top_ports(top_path)
    sites = package_sites(iodb_path)
    errors = []
    locates, iotypes, banks, clocks = {}, {}, {}, {}

    for number, raw in enumerate(open(lpf_path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        m = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)";', line)
        if m:
            locates.setdefault(m.group(1), []).append(m.group(2))
            continue
        m = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((\s+\w+=\w+)+);', line)
        if m:
            settings = dict(item.split("=") for item in m.group(2).split())
            iotypes.setdefault(m.group(1), []).append(settings.get("IO_TYPE"))
            continue
        m = re.fullmatch(r"BANK\s+(\d+)\s+VCCIO\s+([\d.]+)\s+V;", line)
        if m:
            banks[int(m.group(1))] = float(m.group(2))
            continue
        m = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"(\w+)"\s+([\d.]+)\s+MHZ;', line)
        if m:
            clocks[(m.group(1), m.group(2))] = float(m.group(3))
            continue
        errors.append("line %d not understood: %s" % (number, line))

    # ---- one LOCATE and one IO_TYPE per port bit ------------------
    for port in sorted(ports):
        if len(locates.get(port, [])) != 1:
            errors.append("%s has %d LOCATE" % (port, len(locates.get(port, []))))
        types = [t for t in iotypes.get(port, []) if t]
        if len(types) != 1 or len(iotypes.get(port, [])) != 1:
            errors.append("%s has %d IO_TYPE" % (port, len(types)))
    for port in sorted(set(locates) | set(iotypes)):
        if port not in ports:
            errors.append("%s is constrained but is not a top-level port" % port)

    # ---- sites, banks and supplies --------------------------------
    used = {}
    bank_types = {}
    lvds_partners = {}
    for port, placed in locates.items():
        for site in placed:
            if site not in sites:
                errors.append("%s: site %s is not a CABGA554 user pin" % (port, site))
                continue
            if site in used:
                errors.append("site %s used by %s and %s" % (site, used[site], port))
            used[site] = port
            bank, pio, row, col = sites[site]
            iotype = (iotypes.get(port) or [None])[0]
            if iotype not in VOLTAGE:
                errors.append("%s: IO_TYPE %s not known to this check" % (port, iotype))
                continue
            bank_types.setdefault(bank, set()).add(iotype)
            if bank not in banks:
                errors.append("%s: bank %d has no VCCIO line" % (port, bank))
            elif VOLTAGE[iotype] != banks[bank]:
                errors.append("%s: %s in bank %d at %.1f V" % (port, iotype, bank, banks[bank]))
            if iotype == "LVDS" and ports.get(port) == "output" and (bank not in (2, 3, 6, 7) or pio != "A"):
                errors.append("%s: true LVDS output needs the A pin of a left or right pair" % port)
            if iotype == "LVDS" and ports.get(port) == "input" and pio not in ("A", "C"):
                errors.append("%s: LVDS input must sit on the true pin of a pair" % port)
            if iotype == "LVDS":
                partner = {"A": "B", "C": "D"}.get(pio)
                lvds_partners[(bank, partner, row, col)] = port

    # ---- complement pins of LVDS pairs stay free ------------------
    for site, port in used.items():
        if sites[site] in lvds_partners:
            errors.append("%s on %s takes the complement pin of %s" %
                          (port, site, lvds_partners[sites[site]]))

    # ---- clocks ---------------------------------------------------
    for clock, frequency in CLOCKS.items():
        if clock not in clocks:
            errors.append("no FREQUENCY for %s %s" % clock)
        elif clocks[clock] != frequency:
            errors.append("%s %s constrained at %g MHz, not %g MHz" % (clock + (clocks[clock], frequency)))

    for bank in sorted(bank_types):
        print("bank %d  %.1f V  %s" % (bank, banks.get(bank, 0.0), " ".join(sorted(bank_types[bank]))))
    print("%d port bits, %d sites, %d clocks" % (len(ports), len(used), len(clocks)))
    for error in errors:
        print("FAIL " + error)
    if errors:
        sys.exit(1)
    print("PASS check_lpf")


if __name__ == "__main__":
    main()
