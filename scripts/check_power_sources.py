#!/usr/bin/env python3
"""Compare the feed points written by the top's power grid stage with the sign-off configuration's."""

import argparse
import sys
import tomllib


def load_sources(path, table):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    if table:
        settings = settings.get(table, {})
    sources = settings.get("sources")
    if not sources:
        raise SystemExit(f"FAIL: no power sources in {path}")
    points = {}
    for net, entries in sources.items():
        points[net] = sorted((layer, round(x * 1000), round(y * 1000)) for layer, x, y in entries)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True, help="power_sources.toml of the power grid stage")
    parser.add_argument("--config", required=True, help="sign-off configuration with a [power] table")
    args = parser.parse_args()

    grid = load_sources(args.grid, None)
    config = load_sources(args.config, "power")
    failures = 0
    for net in sorted(set(grid) | set(config)):
        written = set(grid.get(net, []))
        copied = set(config.get(net, []))
        for layer, x, y in sorted(written - copied):
            print(f"FAIL: {net} point {layer} ({x / 1000:.3f}, {y / 1000:.3f}) of the grid is missing from the configuration")
            failures += 1
        for layer, x, y in sorted(copied - written):
            print(f"FAIL: {net} point {layer} ({x / 1000:.3f}, {y / 1000:.3f}) of the configuration is not on the grid")
            failures += 1
        print(f"FIGURE power_sources_{net}: {len(written)} on the grid, {len(copied)} in the configuration")
    if failures:
        print(f"CHECK POWER SOURCES FAIL: {failures} points differ")
        return 1
    print("CHECK POWER SOURCES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
