# ----------------------------------------------------------------------------
# timing_sessions.py : openroad sessions by mode and corner
# ----------------------------------------------------------------------------
import concurrent.futures
import os
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]

#         corner          extraction rules
CORNERS = {"ss_100C_1v60": "max",
           "ff_n40C_1v95": "min"}


def openroad(script, environment, timeout):
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)]
    full = dict(os.environ)
    full.update(environment)
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=full, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"time-out after {timeout} s"
    except OSError as error:
        return None, str(error)
    if result.returncode != 0:
        errors = [text for text in (result.stdout + result.stderr).splitlines() if re.search(r"ERROR|Error|FAIL|Signal", text)]
        return result.stdout, f"exit {result.returncode}: {' | '.join(errors[-3:])}"
    return result.stdout, ""


def is_routed(odb):
    return re.match(r"^[56]_", pathlib.Path(odb).name) is not None


# Parasitics for each corner: a given SPEF, a fresh extraction of a routed
# database, or placement estimates before routing.
def parasitics(odb, spef, scratch, parallel, timeout, report):
    chosen = {}
    extract = []
    for corner, rules in CORNERS.items():
        if spef.get(corner):
            chosen[corner] = f"spef:{pathlib.Path(spef[corner]).resolve()}"
        elif is_routed(odb):
            target = pathlib.Path(scratch).resolve() / f"{pathlib.Path(odb).stem}_{rules}.spef"
            extract.append((corner, rules, target))
            chosen[corner] = f"spef:{target}"
        else:
            chosen[corner] = "placement"
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        for corner, rules, target in extract:
            environment = {"EXTRACT_ODB": str(odb), "EXTRACT_RC": rules, "EXTRACT_SPEF": str(target)}
            jobs.append((corner, pool.submit(openroad, ROOT / "scripts" / "extract_rc.tcl", environment, timeout)))
    failed = []
    for corner, job in jobs:
        output, error = job.result()
        if error or not output or "EXTRACT OK" not in output:
            failed.append(f"{corner}: {error or 'no EXTRACT OK line'}")
    for text in failed:
        report(f"FAIL extraction {text}")
    return chosen, not failed


def run_all(script, odb, chosen, parallel, timeout, modes=MODES, extra=None):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        jobs = {}
        for mode in modes:
            for corner in CORNERS:
                environment = {"TIMING_ODB": str(odb), "TIMING_MODE": mode, "TIMING_CORNER": corner,
                               "TIMING_PARASITICS": chosen[corner]}
                environment.update(extra or {})
                jobs[(mode, corner)] = pool.submit(openroad, script, environment, timeout)
        for key, job in jobs.items():
            results[key] = job.result()
    return results
