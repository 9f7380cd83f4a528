#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# alive_sim.py : four-state simulation of the alive flag crossings
# ----------------------------------------------------------------------------
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import cell_models  # noqa: E402

BENCH = ROOT / "tb" / "cgw_alive_tb.sv"


# Icarus cannot read some forms of the RTL, so Yosys elaborates it first, as
# for the reset simulation. The result is one flat module.
def elaborate(rtl, work, pdk):
    libraries = [pathlib.Path(pdk) / cell_models.CELL_LIB]
    libraries += [pathlib.Path(pdk) / f"sky130A/libs.ref/sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib"
                  for name in cell_models.SRAMS]
    target = work / "cgw_elaborated.v"
    target.unlink(missing_ok=True)
    sources = " ".join(str(path) for path in sorted(rtl.glob("*.sv")))
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_slang {sources} --top cgw; hierarchy -top cgw; proc; opt_clean; write_verilog -noattr {target}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    (work / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.is_file():
        print("FAIL elaboration yosys stopped")
        print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
        return None
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the RTL to simulate")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "checks" / "alive_sim")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = arguments.rtl.resolve()
    if not sorted(rtl.glob("*.sv")):
        print(f"FAIL elaboration no RTL in {rtl}")
        print("ALIVE_SIM FAIL")
        sys.exit(1)

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    models = work / "models"
    models.mkdir(exist_ok=True)
    cell_models.write_cells(pdk, models / "sky130_fd_sc_hd_models.v")
    cell_models.write_srams(pdk, models)

    elaborated = elaborate(rtl, work, pdk)
    if elaborated is None:
        print("ALIVE_SIM FAIL")
        sys.exit(1)

    binary = work / "alive.vvp"
    binary.unlink(missing_ok=True)
    files = [str(BENCH), str(elaborated), str(models / "sky130_fd_sc_hd_models.v")]
    files += [str(models / f"{name}.v") for name in cell_models.SRAMS]
    command_file = work / "alive.cmd"
    command_file.write_text("+timescale+1ns/1ps\n" + "\n".join(files) + "\n")
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "cgw_alive_tb",
                                  "-c", str(command_file)], capture_output=True, text=True)
    if compile_run.returncode != 0 or not binary.is_file():
        errors = [text for text in compile_run.stderr.splitlines() if re.search(r"error|sorry|No such", text)]
        print(f"FAIL compile iverilog stopped with {len(errors)} errors")
        print("\n".join(f"     {text}" for text in errors[:8]))
        print("ALIVE_SIM FAIL")
        sys.exit(1)

    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                             timeout=arguments.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        print(f"FAIL timeout no result after {arguments.timeout} s")
        print("ALIVE_SIM FAIL")
        sys.exit(1)
    (work / "alive.log").write_text(run.stdout + run.stderr)

    # One line per rule, with the bench's first messages under it
    messages = {}
    rules = []
    for text in run.stdout.splitlines():
        failure = re.match(r"ALIVE_SIM FAIL (\w+) (.*)", text)
        if failure:
            messages.setdefault(failure.group(1), []).append(failure.group(2))
        result = re.match(r"ALIVE_SIM RULE (\w+) checked (\d+) failed (\d+)", text)
        if result:
            rules.append((result.group(1), int(result.group(2)), int(result.group(3))))
        if text.startswith("ALIVE_SIM NOTE"):
            print(f"     {text[len('ALIVE_SIM NOTE '):]}")
    for rule, count, failed in rules:
        if failed:
            print(f"FAIL {rule} {failed} of {count} checks failed")
            for message in messages.get(rule, []):
                print(f"     {message}")
        elif count == 0:
            print(f"FAIL {rule} nothing checked")
        else:
            print(f"PASS {rule} {count} checks")

    passed = run.returncode == 0 and "ALIVE_SIM PASS" in run.stdout.splitlines() and len(rules) == 5
    if not passed and not any(failed or not count for _, count, failed in rules):
        print(f"FAIL bench ended with status {run.returncode} and {len(rules)} of 5 rule results")
        print("\n".join(f"     {text}" for text in (run.stdout + run.stderr).splitlines()[-8:]))
    print("ALIVE_SIM PASS" if passed else "ALIVE_SIM FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
