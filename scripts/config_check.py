"""The bank counts that sign-off and the bench see against the layout's.

Sign-off and the bench take the top's bank counts from the design file's
defines, or from the defaults in rtl/sgu.sv; synthesis and layout take
them from make.  The sign-off configuration names the design file and the
run folder.  All three must agree."""
import json
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"CONFIG CHECK FAIL: {message}")


def main():
    if len(sys.argv) != 5:
        fail("usage: config_check.py SIGNOFF_TOML TOP_RTL FEATURE_BANKS PSUM_BANKS")
    config_path, top_path, feature_banks, psum_banks = sys.argv[1:]
    expected = {"SGU_FEATURE_BANKS": int(feature_banks), "SGU_PSUM_BANKS": int(psum_banks)}

    try:
        config = tomllib.load(open(config_path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config_path}: {error}")
    design_path = config.get("design")
    run = config.get("vars", {}).get("run")
    if not design_path or not run:
        fail(f"{config_path} names no design file or no run")
    try:
        design = json.load(open(design_path))
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {design_path}: {error}")

    # DEFAULTS IN THE TOP
    text = open(top_path).read()
    defaults = dict((name, int(value)) for name, value in re.findall(r"^`define\s+(SGU_\w+_BANKS)\s+(\d+)\s*$", text, re.M))
    if set(defaults) != set(expected):
        fail(f"{top_path} defines defaults for {sorted(defaults)}, expected {sorted(expected)}")

    # WHAT SIGN-OFF AND THE BENCH SEE
    seen = dict(defaults)
    for name, value in (design.get("defines") or {}).items():
        if name not in expected:
            fail(f"{design_path} defines {name}, which the top does not read")
        if not re.fullmatch(r"\d+", str(value)):
            fail(f"{design_path} sets {name} to {value!r}, not a bank count")
        seen[name] = int(value)

    failures = []
    for name, banks in expected.items():
        if seen[name] != banks:
            failures.append(f"{design_path} gives {name} = {seen[name]}, the layout {banks}")
    folder = f"f{feature_banks}p{psum_banks}"
    if run != folder:
        failures.append(f"{config_path} reads the run {run}, the layout is {folder}")
    if failures:
        fail("; ".join(failures))
    print(f"CONFIG CHECK PASS: {config_path} and {design_path} give {feature_banks} and {psum_banks} banks, run {run}")


main()
