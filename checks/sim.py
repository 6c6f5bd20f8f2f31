import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
IVERILOG = os.environ.get("IVERILOG", "/usr/local/bin/iverilog")
VVP = os.environ.get("VVP", "/usr/local/bin/vvp")


class Failed(Exception):
    pass


def closing(name, reason=None):
    print(f"CHECK {name}: PASS" if reason is None else f"CHECK {name}: FAIL ({reason})")
    sys.stdout.flush()
    sys.exit(0 if reason is None else 1)


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise Failed(f"missing {path}")


# The kit's flops and latches get 0.1 ns on Q. Without it Icarus lets a
# register behind a longer zero-delay clock path take data launched at the
# same edge, and bits are lost behind clock trees and gates.
def kit_models(work, macros):
    cells = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    require(cells)
    patched, count = re.subn(r"^(\s*)buf \((Q_?N?), (int_fwire_IQN?)\);", r"\1buf #0.1 (\2, \3);",
                             cells.read_text(), flags=re.M)
    if count < 20:
        raise Failed(f"only {count} flop outputs found in {cells}")
    delayed = Path(work) / "sg13g2_stdcell_qdelay.v"
    delayed.write_text(patched)
    sram = KIT / "sg13g2_sram" / "verilog"
    files = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", delayed,
             sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    files += [sram / f"{name}.v" for name in macros if name.startswith("RM_")]
    require(*files)
    return [str(path) for path in files]


def run(command, log, timeout, what):
    Path(str(log) + ".cmd").write_text(" ".join(map(str, command)) + "\n")
    try:
        result = subprocess.run(list(map(str, command)), capture_output=True, text=True,
                                timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise Failed(f"no {command[0]}")
    except subprocess.TimeoutExpired:
        raise Failed(f"{what} timed out after {timeout} s")
    output = result.stdout + result.stderr
    Path(log).write_text(output)
    if result.returncode != 0:
        errors = [line for line in output.splitlines() if "error" in line.lower()]
        raise Failed(f"{what} failed: {errors[0][:120] if errors else f'exit {result.returncode}'}")
    return output


def compile_and_run(work, sources, roots, defines, plusargs, timeout):
    image = Path(work) / "sim.vvp"
    command = [IVERILOG, "-g2012", "-o", image] + [f"-D{name}" for name in defines]
    for root in roots:
        command += ["-s", root]
    log = run(command + sources, Path(work) / "compile.log", timeout, "compile")
    # A port of the wrong width means the two levels' netlists don't belong together.
    if match := re.search(r"^.*warning: Port .* expects .*$", log, re.M):
        raise Failed(f"compile: {match[0][:200]}")
    return run([VVP, "-n", image] + plusargs, Path(work) / "simulate.log", timeout, "simulation")


def benign(line):
    return not line.strip() or re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\S+\)", line)
