# ============================================================================
# sim_files.py  Cell and SRAM models for the simulator
# ============================================================================

import os
import re
import shlex
import signal
import subprocess
import time
from pathlib import Path


class SimulationError(Exception):
    pass


def kit_folder(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SimulationError("PDK_ROOT is not set")
    folder = Path(root, "sky130A", "libs.ref", *parts)
    if not folder.is_dir():
        raise SimulationError(f"{folder} is missing")
    return folder


def model_files(work, macros):
    """Defines, the kit's cell models and quiet copies of the SRAM models."""
    work.mkdir(parents=True, exist_ok=True)

    # The cell models are read as zero-delay functional views.
    defines = work / "defines.v"
    defines.write_text("`define FUNCTIONAL\n`define UNIT_DELAY\n")

    cells = kit_folder("sky130_fd_sc_hd", "verilog")
    files = [defines, cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]

    # The kit's SRAM models print every access unless VERBOSE is 0.
    srams = kit_folder("sky130_sram_macros", "verilog")
    for macro in macros:
        source = srams / f"{macro}.v"
        if not source.is_file():
            raise SimulationError(f"{source} is missing")
        text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1\s*;", "parameter VERBOSE = 0 ;",
                              source.read_text())
        if count != 1:
            raise SimulationError(f"{source} has no single VERBOSE parameter to clear")
        copy = work / source.name
        copy.write_text(text)
        files.append(copy)

    for path in files:
        if not Path(path).is_file():
            raise SimulationError(f"{path} is missing")
    return files


def write_list(path, files):
    path.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    return path


def simulate(simulator, file_list, top, log, plusargs=(), timeout=1800):
    """Run the simulator and return its exit code and wall time."""
    command = shlex.split(simulator) + [str(file_list), top, str(log)] + list(plusargs)
    start = time.monotonic()
    process = subprocess.Popen(command, start_new_session=True)
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        raise SimulationError(f"the simulator ran past {timeout} s, see {log}")
    return code, time.monotonic() - start
