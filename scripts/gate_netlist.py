"""Flat gate-level netlist access and simulation set-up for the netlist checks."""

import os
import re
import shlex
import subprocess
import time
from pathlib import Path

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;[ \t]*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|\Z)", re.S)

KIT_MODELS = [
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
    "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v",
]


class CheckError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, body, body_start):
        self.cell = cell
        self.name = name
        self.body = body
        self.body_start = body_start
        self._pins = None

    @property
    def pins(self):
        if self._pins is None:
            self._pins = {}
            for match in PIN.finditer(self.body):
                self._pins[match.group(1)] = (match.group(2), self.body_start + match.start(), self.body_start + match.end())
        return self._pins

    def net(self, pin):
        if pin not in self.pins:
            raise CheckError(f"{self.name} ({self.cell}) has no pin {pin}")
        return self.pins[pin][0]


def plain_name(name):
    """An instance name as written by the layout database or in Verilog, without escapes."""
    name = name.strip()
    if name.startswith("\\") and not re.match(r"\\[\[\]]", name):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"netlist {path} not found")
        self.text = self.path.read_text()
        modules = re.findall(r"^\s*module\s+(\w+)", self.text, re.M)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        self.instances = {}
        for match in STATEMENT.finditer(self.text):
            cell, name = match.group(1), match.group(2)
            if cell == "module":
                continue
            name = plain_name(name)
            self.instances[name] = Instance(cell, name, match.group(3), match.start(3))
        if not self.instances:
            raise CheckError(f"{path}: no instances found")

    def instance(self, name):
        key = plain_name(name)
        if key not in self.instances:
            raise CheckError(f"{self.path}: no instance {name}")
        return self.instances[key]

    def macros(self):
        return [inst for inst in self.instances.values() if inst.cell.startswith("sky130_sram_")]

    def drivers(self):
        """net to (instance, pin) for every cell output the checks follow"""
        table = {}
        for inst in self.instances.values():
            for pin in ("Q", "X", "Y", "GCLK"):
                if pin in inst.pins:
                    table[inst.pins[pin][0]] = (inst, pin)
        return table

    def write_with(self, path, edits):
        """a copy of the netlist with pin connections replaced: edits are (instance, pin, new net)"""
        pieces = []
        last = 0
        spans = []
        for inst, pin, net in edits:
            _, start, end = inst.pins[pin]
            spans.append((start, end, f".{pin}({net} )"))
        for start, end, replacement in sorted(spans):
            pieces.append(self.text[last:start])
            pieces.append(replacement)
            last = end
        pieces.append(self.text[last:])
        Path(path).write_text("".join(pieces))


def kit_sources():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set, so the kit's cell models cannot be found")
    paths = [Path(root) / model for model in KIT_MODELS]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CheckError("kit models missing: " + " ".join(missing))
    return paths


def write_sources(folder, netlist_path, testbenches):
    """the source list for the netlist on the kit's functional models, without timing"""
    folder = Path(folder)

    # Flip-flop and latch models take one time unit, so that a flop on a longer clock path
    # cannot take the new value of a flop clocked a delta cycle earlier.
    defines = folder / "defines.v"
    defines.write_text("`timescale 1ns / 1ps\n`define FUNCTIONAL\n`define UNIT_DELAY #1\n")
    sources = [defines] + kit_sources() + [Path(netlist_path).resolve()] + [Path(bench).resolve() for bench in testbenches]
    listing = folder / "sources.f"
    listing.write_text("".join(f"{path}\n" for path in sources))
    return listing


def simulator_command(option):
    """The simulator's command line, with {top} for the top module and {sources} for the source list."""
    command = option or os.environ.get("SIMULATOR", "")
    if not command.strip():
        raise CheckError("no simulator: give --simulator or set SIMULATOR")
    if "{sources}" not in command or "{top}" not in command:
        raise CheckError(f"simulator command '{command}' lacks {{top}} or {{sources}}")
    return command


def simulate(command, top, listing, log_path):
    start = time.monotonic()
    words = [word.replace("{top}", top).replace("{sources}", str(listing)) for word in shlex.split(command)]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")
    return result.returncode, time.monotonic() - start
