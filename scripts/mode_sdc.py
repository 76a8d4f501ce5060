#!/usr/bin/env python3
# Constraint files of one mode
import sys
import tomllib


def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        part = load(included)
        for key, value in part.items():
            if isinstance(value, list):
                config[key] = config.get(key, []) + value
            elif isinstance(value, dict):
                config[key] = {**value, **config.get(key, {})}
    return config


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mode_sdc.py CONFIG MODE")
    config_path, mode = sys.argv[1:]
    config = load(config_path)
    modes = [entry for entry in config.get("mode", []) if entry["name"] == mode]
    if len(modes) != 1:
        sys.exit(f"mode_sdc: {config_path} has {len(modes)} modes named {mode}")

    # Put the configuration's variables into the paths
    names = []
    for name in modes[0]["sdc"]:
        for key, value in config.get("vars", {}).items():
            name = name.replace(f"${key}", value)
        if "$" in name:
            sys.exit(f"mode_sdc: {name} names a variable that {config_path} does not set")
        names.append(name)
    print(" ".join(names))


if __name__ == "__main__":
    main()
