#!/usr/bin/env python3
import re
import sys
import tomllib

STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def declared_layers(change_file):
    with open(change_file) as lines:
        for line in lines:
            match = re.match(r"^set metal_layers \{(.*)\}\s*$", line)
            if match:
                return match.group(1).split()
    sys.exit(f"FAIL metal layers: {change_file} declares no metal_layers")


def main():
    change_file, configs = sys.argv[1], sys.argv[2:]
    declared = declared_layers(change_file)
    unknown = [layer for layer in declared if layer not in STACK]
    if unknown or not configs:
        sys.exit(f"FAIL metal layers: unknown declared layers {unknown} or no configuration given")
    expected = [layer for layer in STACK if layer not in declared]
    failures = 0
    for config in configs:
        with open(config, "rb") as file:
            frozen = tomllib.load(file).get("frozen", {})
        listed = frozen.get("layers")
        if listed is None:
            print(f"FAIL {config}: no [frozen] layers")
            failures += 1
        elif sorted(listed) != sorted(expected):
            missing = sorted(set(expected) - set(listed))
            extra = sorted(set(listed) - set(expected))
            print(f"FAIL {config}: [frozen] layers lack {missing} and list {extra} beyond the undeclared layers")
            failures += 1
        else:
            print(f"PASS {config}: [frozen] layers are the {len(expected)} layers that {change_file} does not declare")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
