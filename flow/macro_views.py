#!/usr/bin/env python3
"""Run-time copies of the sky130 SRAM views that the flow reads in place of the kit's."""
import argparse
import pathlib
import re

KIT = pathlib.Path("/opt/pdk/sky130A/libs.ref/sky130_sram_macros")
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def liberty_without_slew_limit(text):
    # the 0.04 ns limit on address and mask pins is below any cell's slew; the SDC limit applies instead
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def lef_with_antenna(text):
    # the kit's LEF has no gate area, so the router would not protect nets into the macro
    def add_area(match):
        pin = match.group(0)
        if "DIRECTION INPUT" not in pin or "ANTENNAGATEAREA" in pin:
            return pin
        return re.sub(r"(DIRECTION INPUT ;\n)", r"\1    ANTENNAGATEAREA 0.06 ;\n", pin, count=1)
    return re.sub(r"PIN (\S+).*?END \1", add_area, text, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        lib = KIT / "lib" / f"{macro}_TT_1p8V_25C.lib"
        (out / lib.name).write_text(liberty_without_slew_limit(lib.read_text()))
        lef = KIT / "lef" / f"{macro}.lef"
        (out / lef.name).write_text(lef_with_antenna(lef.read_text()))


if __name__ == "__main__":
    main()
