#!/usr/bin/env python3
# ============================================================================
# mode_constraints.py : each sign-off mode's constraints as one file
# ============================================================================
import argparse
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"mode constraints: {message}", file=sys.stderr)
    sys.exit(1)


def read_config(path):
    """The configuration with its includes, [[mode]] tables in file order."""
    with open(path, "rb") as source:
        config = tomllib.load(source)
    modes = list(config.get("mode", []))
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        modes.extend(read_config(include))
    return modes


def main():
    parser = argparse.ArgumentParser(description="Write PREFIX_MODE.sdc for each mode of a sign-off configuration")
    parser.add_argument("config", help="sign-off configuration (signoff/LEVEL.toml)")
    parser.add_argument("prefix", help="output path and name before _MODE.sdc")
    args = parser.parse_args()

    modes = read_config(args.config)
    if not modes:
        fail(f"{args.config} names no mode")

    # Settings other than the files, such as a mode's variables, would change
    # what the sign-off run reads and a plain SDC cannot carry them
    for mode in modes:
        extra = sorted(set(mode) - {"name", "sdc"})
        if extra:
            fail(f"mode {mode.get('name')} sets {', '.join(extra)}, which a plain SDC does not carry")
        files = mode["sdc"] if isinstance(mode["sdc"], list) else [mode["sdc"]]
        missing = [name for name in files if not Path(name).is_file()]
        if missing:
            fail(f"mode {mode['name']}: {', '.join(missing)} not found")
        out = Path(f"{args.prefix}_{mode['name']}.sdc")
        out.write_bytes(b"".join(Path(name).read_bytes() for name in files))
        print(f"{mode['name']}: {' '.join(files)} -> {out}")


if __name__ == "__main__":
    main()
