#!/usr/bin/env python3
import gzip
import hashlib
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
REMOVED = {"M8", "M9", "V7", "V8"}
TOP_LAYER = "M7"
MACROS = ["fakeregfile_128x64", "fakeram7_256x32"]

TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL")]
MACRO_LEFS = [PLATFORM / "lef" / f"{name}.lef" for name in MACROS]
MACRO_LIBS = [PLATFORM / "lib" / "NLDM" / f"{name}.lib" for name in MACROS]
SYNTH_LIBS = [next((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_LVT_SS_nldm_*"))
              for family in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")]
SET_RC = PLATFORM / "setRC.tcl"
FASTROUTE = PLATFORM / "fastroute.tcl"
TRACKS = PLATFORM / "openRoad" / "make_tracks.tcl"
LYT = PLATFORM / "KLayout" / "asap7.lyt"
LYP = PLATFORM / "KLayout" / "asap7.lyp"

# GDS numbers of the removed layers (drawing, pin, label, net, blockage)
REMOVED_GDS = {"75", "80", "85", "90"}

# Platform defaults from its config.mk
ROUTING_ENV = {"MIN_ROUTING_LAYER": "M2", "MIN_CLK_ROUTING_LAYER": "M4", "MAX_ROUTING_LAYER": TOP_LAYER}


def fail(message):
    sys.exit(f"kit: {message}")


def uses_removed(text):
    return any(re.search(rf"\b{layer}\b", text) for layer in REMOVED)


# TECHNOLOGY LEF

def derive_tech_lef(text):
    kept, block, removed = [], None, []
    for line in text.splitlines(keepends=True):
        if block is None:
            start = re.match(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$", line)
            if start:
                block = [start.group(2), [line]]
                continue
            kept.append(line)
            continue
        block[1].append(line)
        if re.match(rf"^\s*END\s+{re.escape(block[0])}\s*$", line):
            name, lines = block
            header = lines[0].split()[0]
            body = "".join(lines[1:])
            if name in REMOVED or (header != "LAYER" and uses_removed(body)):
                removed.append(f"{header} {name}")
            else:
                kept.extend(lines)
            block = None
    if block is not None:
        fail(f"unterminated block {block[0]} in {TECH_LEF}")
    result = "".join(kept)
    if uses_removed(result):
        fail("the derived technology LEF still names a removed layer")
    return result, removed


# RC, ROUTING AND TRACKS

def drop_lines(text, pattern):
    return "".join(line for line in text.splitlines(keepends=True) if not re.search(pattern, line))


def derive_rc(text):
    result = drop_lines(text, r"-(layer|via)\s+(M8|M9|V7|V8)\b")
    if uses_removed(result):
        fail("the derived RC script still names a removed layer")
    return result


def derive_routing(text):
    for name, value in ROUTING_ENV.items():
        text = text.replace(f"$::env({name})", value)
    if "$::env(" in text:
        fail(f"{FASTROUTE} reads a variable that the kit does not set")
    return text


def derive_tracks(text):
    return drop_lines(text, r"^\s*make_tracks\s+(M8|M9)\b")


# KLAYOUT TECHNOLOGY

def derive_lyt(text, out):
    def layer_map(match):
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = [entry for entry in entries if entry.split(":")[0].strip().split(".")[0] not in REMOVED]
        return "<layer-map>layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")</layer-map>"

    text = re.sub(r"<layer-map>layer_map\(('.*?')\)</layer-map>", layer_map, text)
    text = re.sub(r"<name>.*?</name>", "<name>asap7_7m</name>", text, count=1)
    text = re.sub(r"<description>.*?</description>",
                  "<description>ASAP7 with M8, M9, V7 and V8 removed</description>", text, count=1)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{out}</base-path>", text)
    text = re.sub(r"<layer-properties_file>.*?</layer-properties_file>",
                  "<layer-properties_file>asap7_7m.lyp</layer-properties_file>", text)

    # Absolute LEF paths, because KLayout resolves relative ones from the DEF's folder
    lefs = [out / "asap7_tech_7m.lef"] + CELL_LEFS + MACRO_LEFS
    text = re.sub(r"\s*<lef-files>.*?</lef-files>",
                  "".join(f"\n   <lef-files>{path}</lef-files>" for path in lefs), text, count=1)

    lines = [line for line in text.splitlines(keepends=True)
             if not (re.search(r"<(connection|symbols)>", line) and uses_removed(line))]
    result = "".join(lines)
    if re.search(r"'(M8|M9|V7|V8)[ .]", result) or re.search(r"<(connection|symbols)>[^<]*\b(M8|M9|V7|V8)\b", result):
        fail("the derived .lyt still maps a removed layer")
    return result


def derive_lyp(text):
    blocks = re.split(r"(?=\n <properties>)", text)
    kept = [block for block in blocks
            if not re.search(r"<source>(\d+)/\d+@", block)
            or re.search(r"<source>(\d+)/", block).group(1) not in REMOVED_GDS]
    return "".join(kept)


# MACRO LIBERTY

def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("unbalanced braces in a macro Liberty view")


def derive_macro_lib(text, name):
    timing_groups = text.count("timing()")
    pieces, position = [], 0
    for match in re.finditer(r"[ \t]*internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        pieces.append(text[position:match.start()])
        position = group_end(text, match.start())
        if text.startswith("\n", position):
            position += 1
    pieces.append(text[position:])
    result = "".join(pieces)
    result = re.sub(r"^[ \t]*cell_leakage_power\s*:[^;]*;\n", "", result, flags=re.M)
    if "internal_power" in result or re.search(r"^\s*cell_leakage_power", result, flags=re.M):
        fail(f"power groups left in {name}")
    if result.count("timing()") != timing_groups:
        fail(f"timing groups lost in {name}")
    note = (f"/* Generated by flow/kit.py from\n"
            f"   {PLATFORM}/lib/NLDM/{name}.lib.\n"
            f"   Internal power and leakage are removed, because sign-off adds the whole macro power\n"
            f"   from power.macro_mw. The timing is typical only and is derated by 10% in both modes. */\n")
    return note + result


# SYNTHESIS LIBERTY
# ABC crashes on several -liberty files of this kit (its merge drops the inverters and buffers),
# so synthesis reads one merged file.

def groups(text, keyword):
    found, position = [], 0
    for match in re.finditer(rf"^[ \t]*{keyword}\s*\(\s*([^)\s]*)\s*\)\s*\{{", text, flags=re.M):
        if match.start() < position:
            continue
        position = group_end(text, match.start())
        found.append((match.group(1), text[match.start():position] + "\n"))
    return found


def merge_liberty(paths, name):
    texts = [gzip.decompress(path.read_bytes()).decode() if path.suffix == ".gz" else path.read_text()
             for path in paths]
    first_cell = re.search(r"^[ \t]*cell\s*\(", texts[0], flags=re.M).start()
    header = texts[0][:first_cell]
    header = re.sub(r"library\s*\(\s*\S+?\s*\)", f"library ({name})", header, count=1)
    templates = dict(groups(header, r"(?:lu_table_template|power_lut_template)"))
    extra, cells = [], []
    for text in texts:
        for template, body in groups(text, r"(?:lu_table_template|power_lut_template)"):
            if template in templates:
                continue
            templates[template] = body
            extra.append(body)
        cells.extend(body for _, body in groups(text, "cell"))
    return (f"/* Generated by flow/kit.py: the cells of {len(paths)} libraries in one. */\n"
            + header + "".join(extra) + "".join(cells) + "}\n")


# MAIN

# The stamp names each input relative to the platform or the repository, so that a build
# folder stays current in any checkout and at any path.
def digest(paths):
    lines = []
    for path in paths:
        if not path.is_file():
            fail(f"missing input {path}")
        if path.is_relative_to(PLATFORM):
            name = Path("platform") / path.relative_to(PLATFORM)
        else:
            name = Path("flow") / path.name
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}\n")
    return "".join(lines)


# Each file goes through a temporary file of its own, and an unchanged one is left alone.
def write(path, text):
    if path.is_file() and path.read_text() == text:
        return
    temporary = path.with_name(f"{path.name}.{os.getpid()}.tmp")
    temporary.write_text(text)
    temporary.replace(path)


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/kit").resolve()
    inputs = [Path(__file__).resolve(), TECH_LEF, SET_RC, FASTROUTE, TRACKS, LYT, LYP] + CELL_LEFS + MACRO_LEFS + MACRO_LIBS + SYNTH_LIBS
    stamp = out / "stamp"
    outputs = ["asap7_tech_7m.lef", "rc.tcl", "routing.tcl", "tracks.tcl", "asap7_7m.lyt", "asap7_7m.lyp",
               "macros.txt", "asap7sc7p5t_LVT_SS.lib"] + [f"{name}.lib" for name in MACROS]
    expected = digest(inputs)

    # The .lyt holds the folder's own path, so a moved folder gets it again.
    lyt = out / "asap7_7m.lyt"
    if (stamp.is_file() and stamp.read_text() == expected and all((out / name).is_file() for name in outputs)
            and lyt.read_text() == derive_lyt(LYT.read_text(), out)):
        print(f"kit: {out} is up to date")
        return
    out.mkdir(parents=True, exist_ok=True)

    tech, removed = derive_tech_lef(TECH_LEF.read_text())
    write(out / "asap7_tech_7m.lef", tech)
    write(out / "rc.tcl", derive_rc(SET_RC.read_text()))
    write(out / "routing.tcl", derive_routing(FASTROUTE.read_text()))
    write(out / "tracks.tcl", derive_tracks(TRACKS.read_text()))
    write(out / "asap7_7m.lyt", derive_lyt(LYT.read_text(), out))
    write(out / "asap7_7m.lyp", derive_lyp(LYP.read_text()))
    for name, path in zip(MACROS, MACRO_LIBS):
        write(out / f"{name}.lib", derive_macro_lib(path.read_text(), name))

    write(out / "asap7sc7p5t_LVT_SS.lib", merge_liberty(SYNTH_LIBS, "asap7sc7p5t_LVT_SS"))

    note = ["Macro timing views\n",
            "\n",
            "Both macros have a single Liberty view at the typical corner (tt_1.0_25.0, 0.7 V, 25 C).\n",
            "The same view is read at the slow and fast corners, so both SDC files derate their cell\n",
            "delays by 10% early and late. Every timing figure that passes through a macro is an estimate.\n",
            "\n"]
    note += [f"{name}.lib  from {path}\n" for name, path in zip(MACROS, MACRO_LIBS)]
    write(out / "macros.txt", "".join(note))

    write(stamp, expected)
    print(f"kit: wrote {out} (removed {', '.join(removed)})")


if __name__ == "__main__":
    main()
