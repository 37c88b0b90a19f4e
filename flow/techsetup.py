#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# techsetup.py : ASAP7 technology set-up for the flow
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import gzip
import json
import re
import shutil
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Project settings
# ---------------------------------------------------------------------------
# Corner names as the kit's Liberty files end, with the platform's names.
CORNERS = {
    "SS": {"platform": "WC", "role": "slow",    "volts": 0.63, "celsius": 100},
    "TT": {"platform": "TC", "role": "typical", "volts": 0.70, "celsius": 25},
    "FF": {"platform": "BC", "role": "fast",    "volts": 0.77, "celsius": 0},
}

# RVT first: flops, clock tree and ties. LVT and SLVT serve timing repair.
VT_ORDER = ["RVT", "LVT", "SLVT"]
VT_TAG   = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

SLVT_CAP_PCT = 28

MACROS = ["fakeram7_2048x39", "fakeregfile_128x64", "fakeram7_256x256"]

# Cells barred on top of the platform's list, each with its reason.
OWN_DONT_USE = {
    "DFFHQx4_ASAP7_75t_*":    "no scan twin with Q; flops map to DFFHQN and swap to SDFH",
    "DFFLQ*_ASAP7_75t_*":     "falling-edge flops; every register clocks on the rising edge",
    "DFFASRHQNx1_ASAP7_75t_*": "asynchronous set and reset; no scan flop has them and every reset is synchronous",
    "DHLx*_ASAP7_75t_*":      "latch; the design has none outside the clock gates",
    "DLLx*_ASAP7_75t_*":      "latch; the design has none outside the clock gates",
}

CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_R", "BUFx8_ASAP7_75t_R", "BUFx12_ASAP7_75t_R"]
CLOCK_ROOT    = "BUFx12_ASAP7_75t_R"
HOLD_BUFFER   = "BUFx2_ASAP7_75t_R"
PORT_DRIVER   = "BUFx2_ASAP7_75t_R"


def fail(message):
    sys.exit(f"techsetup: {message}")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_make_list(config_text, name):
    """Value of NAME in the platform's config.mk, joining continued lines."""
    lines = config_text.replace("\\\n", " ").splitlines()
    words = []
    for line in lines:
        found = re.match(rf"\s*export\s+{name}\s*(\+?=|\?=)\s*(.*)", line)
        if found:
            if found.group(1) == "=":
                words = []
            words += found.group(2).split()
    if not words:
        fail(f"{name} not found in the platform's config.mk")
    return words


def read_routing_layers(tech_lef):
    layers = []
    current = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = {"name": words[1]}
        elif current and words[0] == "TYPE":
            current["type"] = words[1]
        elif current and words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif current and words[0] == "PITCH":
            current["pitch"] = float(words[1])
        elif current and words[0] == "WIDTH" and "width" not in current and len(words) >= 2:
            current["width"] = float(words[1])
        elif current and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
            if current.get("type") == "ROUTING":
                layers.append(current)
            current = None
    return layers


def read_tracks(make_tracks, layers):
    """Track offsets and pitches from the platform, checked against the LEF."""
    by_name = {layer["name"]: layer for layer in layers}
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in make_tracks.read_text().splitlines():
        found = pattern.match(line.strip())
        if not found:
            continue
        name = found.group(1)
        if name not in by_name:
            fail(f"make_tracks names {name}, which the technology LEF has not as a routing layer")
        x_offset, x_pitch, y_offset, y_pitch = (float(value) for value in found.groups()[1:])
        tracks.setdefault(name, []).append((x_offset, x_pitch, y_offset, y_pitch))
    for name, entries in tracks.items():
        layer = by_name[name]
        preferred = [entry[1] if layer["direction"] == "VERTICAL" else entry[3] for entry in entries]
        if len(entries) == 1 and abs(preferred[0] - layer["pitch"]) > 1e-6:
            fail(f"{name}: track pitch {preferred[0]} differs from the LEF's {layer['pitch']}")
    missing = [layer["name"] for layer in layers if layer["name"] not in tracks]
    if missing:
        fail(f"no tracks for {' '.join(missing)}")
    return tracks


def read_macros(lef):
    masters = {}
    name = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            masters[name] = {}
        elif name and words[:1] == ["CLASS"]:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[:1] == ["SIZE"]:
            masters[name]["size"] = [float(words[1]), float(words[3])]
    return masters


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--out", default="build/tech")
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    out = Path(arguments.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)
    config = (platform / "config.mk").read_text()

    # Layers and tracks
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    layers = read_routing_layers(tech_lef)
    tracks = read_tracks(platform / "openRoad" / "make_tracks.tcl", layers)
    with open(out / "tracks.tcl", "w") as file:
        file.write("# tracks.tcl : routing tracks, written by flow/techsetup.py\n")
        for layer in layers:
            for x_offset, x_pitch, y_offset, y_pitch in tracks[layer["name"]]:
                file.write(f"make_tracks {layer['name']:3} -x_offset {x_offset:.3f} -x_pitch {x_pitch:.3f}"
                           f" -y_offset {y_offset:.3f} -y_pitch {y_pitch:.3f}\n")

    # Layer RC for placement and global-route estimates: the platform's figures, and M8 and M9,
    # which the platform leaves without resistance, from the extraction rules
    rc_lines = [line.strip() for line in (platform / "setRC.tcl").read_text().splitlines()
                if line.startswith("set_layer_rc") or line.startswith("set_wire_rc -signal")]
    rc_lines += ["set_layer_rc -layer M8 -resistance 8.4E-03",
                 "set_layer_rc -layer M9 -resistance 8.9E-03"]
    with open(out / "layer_rc.tcl", "w") as file:
        file.write("# layer_rc.tcl : layer RC estimates, written by flow/techsetup.py\n")
        file.write("\n".join(rc_lines) + "\n")

    # Cells by threshold voltage
    cell_lefs = {vt: platform / "lef" / f"asap7sc7p5t_28_{VT_TAG[vt]}_1x_220121a.lef" for vt in VT_ORDER}
    masters = {}
    vt_cells = {}
    for vt, lef in cell_lefs.items():
        found = read_macros(lef)
        masters.update(found)
        vt_cells[vt] = sorted(found)
    logic_cells = [name for name, master in masters.items() if master.get("class") == "CORE"]

    # Physical-only cells
    physical = {
        "tap":    [name for name, master in masters.items() if master.get("class") == "CORE WELLTAP"
                   and name.startswith("TAPCELL_ASAP7")],
        "fill":   [name for name, master in masters.items() if master.get("class") == "CORE SPACER"
                   and name.startswith("FILLER")],
        "decap":  [name for name, master in masters.items() if master.get("class") == "CORE SPACER"
                   and name.startswith("DECAP")],
    }
    for kind, names in physical.items():
        if not names:
            fail(f"no {kind} cell in the kit's LEFs")
    tap = "TAPCELL_ASAP7_75t_R"
    if tap not in physical["tap"]:
        fail(f"{tap} missing")

    # Don't-use list: the platform's patterns, then the project's own
    dont_use_patterns = {pattern: "the platform's list" for pattern in read_make_list(config, "DONT_USE_CELLS")}
    dont_use_patterns.update(OWN_DONT_USE)
    dont_use = set()
    for pattern in dont_use_patterns:
        matched = fnmatch.filter(logic_cells, pattern)
        if not matched:
            fail(f"don't-use pattern {pattern} matches no cell")
        dont_use.update(matched)
    for name in CLOCK_BUFFERS + [CLOCK_ROOT, HOLD_BUFFER, PORT_DRIVER]:
        if name not in masters:
            fail(f"{name} missing from the kit")
        if name in dont_use:
            fail(f"{name} is barred but listed for use")
    usable = sorted(set(logic_cells) - dont_use)

    # Liberty per corner, macros' typical views in every corner
    libs = {}
    for corner, setting in CORNERS.items():
        template = read_make_list(config, f"{setting['platform']}_NLDM_LIB_FILES_T")
        files = []
        for vt in VT_ORDER:
            for entry in template:
                source = Path(entry.replace("$(LIB_DIR)", str(platform / "lib" / "NLDM"))
                              .replace("PLACEHOLDER", VT_TAG[vt]))
                if not source.exists():
                    fail(f"{source} missing")
                target = out / "lib" / source.name.removesuffix(".gz")
                if not target.exists():
                    if source.suffix == ".gz":
                        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                            shutil.copyfileobj(packed, plain)
                    else:
                        shutil.copyfile(source, target)
                files.append(str(target))
        libs[corner] = files
    macro_views = {}
    for macro in MACROS:
        lef = platform / "lef" / f"{macro}.lef"
        lib = platform / "lib" / "NLDM" / f"{macro}.lib"
        if not lef.exists() or not lib.exists():
            fail(f"{macro}: view missing")
        # OpenSTA reads a library name once, so each corner gets a copy of the typical view under its own name
        text = lib.read_text()
        if not re.match(rf"\s*library\s*\(\s*{macro}\s*\)", text):
            fail(f"{lib}: unexpected library name")
        corner_libs = {}
        for corner in CORNERS:
            target = out / "lib" / f"{macro}_{corner}.lib"
            target.write_text(re.sub(rf"library\s*\(\s*{macro}\s*\)", f"library({macro}_{corner})", text, count=1))
            corner_libs[corner] = str(target)
        macro_views[macro] = {"lef": str(lef), "lib": str(lib), "corner_libs": corner_libs,
                              "size": read_macros(lef)[macro]["size"]}
    seq_rvt = {corner: next(path for path in files if "_SEQ_RVT_" in path) for corner, files in libs.items()}

    # Results
    tech = {
        "platform":      str(platform),
        "tech_lef":      str(tech_lef),
        "cell_lefs":     [str(cell_lefs[vt]) for vt in VT_ORDER],
        "cell_gds":      [str(platform / "gds" / f"asap7sc7p5t_28_{VT_TAG[vt]}_220121a.gds") for vt in VT_ORDER],
        "site":          "asap7sc7p5t",
        "row_height":    0.270,
        "site_width":    0.054,
        "layers":        layers,
        "corners":       {name: dict(setting, libs=libs[name], macro_libs=[view["corner_libs"][name] for view in macro_views.values()])
                          for name, setting in CORNERS.items()},
        "flop_lib":      seq_rvt,
        "macros":        macro_views,
        "dont_use":      sorted(dont_use),
        "dont_use_patterns": dont_use_patterns,
        "usable":        usable,
        "vt_order":      VT_ORDER,
        "vt_cells":      vt_cells,
        "tap":           tap,
        "endcap":        tap,
        "fill":          sorted(name for name in physical["fill"] if name.endswith("_R")),
        "decap":         sorted(name for name in physical["decap"] if name.endswith("_R")),
        "tie_high":      ["TIEHIx1_ASAP7_75t_R", "H"],
        "tie_low":       ["TIELOx1_ASAP7_75t_R", "L"],
        "clock_buffers": CLOCK_BUFFERS,
        "clock_root":    CLOCK_ROOT,
        "hold_buffer":   HOLD_BUFFER,
        "port_driver":   PORT_DRIVER,
        "slvt_cap_pct":  SLVT_CAP_PCT,
    }
    (out / "tech.json").write_text(json.dumps(tech, indent=1) + "\n")

    def tcl_list(values):
        return "{" + " ".join(str(value) for value in values) + "}"

    lines = ["# tech.tcl : technology settings, written by flow/techsetup.py", ""]
    lines.append(f"set tech(platform)       {platform}")
    lines.append(f"set tech(tech_lef)       {tech_lef}")
    lines.append(f"set tech(cell_lefs)      {tcl_list(tech['cell_lefs'])}")
    lines.append(f"set tech(cell_gds)       {tcl_list(tech['cell_gds'])}")
    lines.append(f"set tech(site)           {tech['site']}")
    lines.append(f"set tech(corners)        {tcl_list(CORNERS)}")
    for corner in CORNERS:
        lines.append(f"set tech(libs,{corner})       {tcl_list(libs[corner])}")
        lines.append(f"set tech(flop_lib,{corner})   {seq_rvt[corner]}")
    lines.append(f"set tech(macros)         {tcl_list(MACROS)}")
    for macro, view in macro_views.items():
        lines.append(f"set tech(lef,{macro}) {view['lef']}")
        lines.append(f"set tech(lib,{macro}) {view['lib']}")
        for corner, path in view["corner_libs"].items():
            lines.append(f"set tech(lib,{macro},{corner}) {path}")
        lines.append(f"set tech(size,{macro}) {tcl_list(view['size'])}")
    lines.append(f"set tech(dont_use)       {tcl_list(tech['dont_use'])}")
    for vt in VT_ORDER:
        lines.append(f"set tech(vt,{vt})        {tcl_list(vt_cells[vt])}")
    lines.append(f"set tech(tap)            {tap}")
    lines.append(f"set tech(endcap)         {tap}")
    lines.append(f"set tech(fill)           {tcl_list(tech['fill'])}")
    lines.append(f"set tech(decap)          {tcl_list(tech['decap'])}")
    lines.append(f"set tech(tie_high)       {tcl_list(tech['tie_high'])}")
    lines.append(f"set tech(tie_low)        {tcl_list(tech['tie_low'])}")
    lines.append(f"set tech(clock_buffers)  {tcl_list(CLOCK_BUFFERS)}")
    lines.append(f"set tech(clock_root)     {CLOCK_ROOT}")
    lines.append(f"set tech(hold_buffer)    {HOLD_BUFFER}")
    lines.append(f"set tech(port_driver)    {PORT_DRIVER}")
    lines.append(f"set tech(slvt_cap_pct)   {SLVT_CAP_PCT}")
    (out / "tech.tcl").write_text("\n".join(lines) + "\n")

    print(f"techsetup: {len(layers)} routing layers, {len(usable)} usable of {len(logic_cells)} logic cells,"
          f" {len(dont_use)} barred, {len(libs['SS'])} Liberty files a corner")


if __name__ == "__main__":
    main()
