#!/usr/bin/env python3
# Setup slack at global route against extraction

import argparse
import os
import sys

LIMIT = 25.0


def fail(text):
    print(f"check-gr: FAIL {text}", flush=True)
    sys.exit(1)


def read_step_table(path):
    """Read a table of steps and slacks written by a stage: a header, then one row a step."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = {}
    header = None
    with open(path, encoding="utf-8") as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if header is None:
                if fields[:2] != ["step", "setup_wns"]:
                    fail(f"{path}:{number}: expected the columns step setup_wns ..., found {line}")
                header = fields
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line: {line}")
            try:
                rows[fields[0]] = [float(value) for value in fields[1:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compares the setup WNS on the global routes with the WNS after extraction.")
    parser.add_argument("--groute", required=True, help="global_route_slack.txt of the route stage")
    parser.add_argument("--extracted", required=True, help="extracted_slack.txt, timed with the extracted parasitics")
    args = parser.parse_args()

    # The routed netlist is the one after repair on the global routes
    groute = read_step_table(args.groute)
    extracted = read_step_table(args.extracted)
    if "after_repair" not in groute:
        fail(f"no step after_repair in {args.groute}")
    if "extracted" not in extracted:
        fail(f"no step extracted in {args.extracted}")
    estimate = groute["after_repair"][0]
    final = extracted["extracted"][0]
    if "global_route" in groute:
        print(f"check-gr: global route before repair {groute['global_route'][0]:.1f} ps", flush=True)
    print(f"check-gr: global route after repair {estimate:.1f} ps ({args.groute})", flush=True)
    print(f"check-gr: extracted {final:.1f} ps ({args.extracted})", flush=True)

    difference = estimate - final
    verdict = "PASS" if abs(difference) <= LIMIT else "FAIL"
    print(f"check-gr: {verdict} setup WNS at global route {estimate:.1f} ps against extracted {final:.1f} ps, "
          f"difference {difference:+.1f} ps (at most {LIMIT:.0f} ps either way)", flush=True)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
