"""OpenROAD sessions of the checks"""

import os
import re
import shutil
import subprocess

PLATFORM_DIR = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
RESULT = re.compile(r"^result((?: \S+ \S+)+)$")


class Failure(Exception):
    pass


def require_tool(name):
    if shutil.which(name) is None:
        raise Failure(f"{name} is not installed")


def require_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")


def run_openroad(script, settings, log_path, timeout=3600):
    """Run one session and return its result lines as dictionaries."""
    env = dict(os.environ, PLATFORM_DIR=PLATFORM_DIR, **settings)
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    command = ["openroad", "-no_splash", "-exit", os.path.join(SCRIPTS, script)]
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{script} timed out after {timeout} s, see {log_path}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    if process.returncode != 0:
        errors = [line for line in lines if line.startswith(("Error", "[ERROR"))] or lines[-5:]
        raise Failure(f"{script} stopped ({process.returncode}), see {log_path}: {' | '.join(errors[-3:])}")
    results = []
    for line in lines:
        if not line.startswith("result"):
            continue
        match = RESULT.match(line)
        if not match:
            raise Failure(f"unparsed line in {log_path}: {line}")
        words = match.group(1).split()
        results.append(dict(zip(words[0::2], words[1::2])))
    return results


def parasitics(odb, out_dir, threads):
    """Extract the SPEF of a routed database once; None for a placed one."""
    name = os.path.splitext(os.path.basename(odb))[0]
    spef = os.path.join(out_dir, f"{name}.spef")
    if os.path.isfile(spef) and os.path.getmtime(spef) >= os.path.getmtime(odb):
        print(f"parasitics: {spef} is newer than {odb}, kept")
        return spef
    print(f"parasitics: extracting from {odb}", flush=True)
    # The SPEF is written under another name and renamed once the extraction has ended, so that a stopped
    # extraction leaves no file that a later run would keep.
    partial = spef + ".part"
    results = run_openroad("extract_rc.tcl", {"CHECK_ODB": odb, "CHECK_SPEF": partial, "CHECK_THREADS": str(threads)},
                           os.path.join(out_dir, f"extract_{name}.log"))
    if len(results) != 1 or set(results[0]) != {"routed", "signal"}:
        raise Failure("the extraction gave no count of routed nets")
    routed = int(results[0]["routed"])
    signal = int(results[0]["signal"])
    if routed == 0:
        print(f"parasitics: {odb} is not routed, estimated from placement in each session")
        return None
    if routed < signal:
        raise Failure(f"{odb} is partly routed ({routed} of {signal} signal nets)")
    require_file(partial)
    os.replace(partial, spef)
    return spef
