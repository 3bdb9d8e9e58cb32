#!/usr/bin/env python3
"""One row of the stage-margin table: each stage's setup WNS against the extracted WNS of the final database."""
import argparse
import sys

STAGES = ["place", "cts", "grt", "final"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="one stage_wns.tcl output per stage")
    parser.add_argument("--judged", default="grt", help="stages held to the limit, comma separated")
    parser.add_argument("--limit", type=float, default=20.0, help="ps by which a stage may exceed the extracted WNS")
    parser.add_argument("--level", default="")
    arguments = parser.parse_args()

    rows = {}
    for name in arguments.tables:
        try:
            with open(name) as table:
                stage, wns, tns, endpoint, database, parasitics, written = table.readline().rstrip("\n").split("\t")
            rows[stage] = (float(wns), float(tns), endpoint, database, parasitics, int(written))
        except (OSError, ValueError) as error:
            print(f"stage margin: FAIL cannot read {name}: {error}")
            return 1
    missing = [stage for stage in STAGES if stage not in rows]
    if missing:
        print(f"stage margin: FAIL no figure for {', '.join(missing)}")
        return 1
    judged = [stage for stage in arguments.judged.split(",") if stage]
    unknown = [stage for stage in judged if stage not in STAGES[:-1]]
    if unknown:
        print(f"stage margin: FAIL unknown stage {', '.join(unknown)}")
        return 1

    # a stage database written after a later stage's belongs to another run
    times = [rows[stage][5] for stage in STAGES]
    if times != sorted(times):
        print("stage margin: FAIL the databases are not from one run, a stage was written after the next one")
        return 1

    extracted = rows["final"][0]
    print(f"stage margins {arguments.level}, setup at the slow corner, ps")
    print(f"  {'stage':<6} {'database':<12} {'parasitics':<26} {'WNS':>8} {'TNS':>9} {'over final':>10}  judged")
    failed = []
    for stage in STAGES:
        wns, tns, endpoint, database, parasitics, _ = rows[stage]
        over = wns - extracted
        mark = ""
        if stage in judged:
            mark = "fail" if over > arguments.limit else "pass"
            if mark == "fail":
                failed.append(stage)
        elif stage != "final":
            mark = "no"
        print(f"  {stage:<6} {database:<12} {parasitics:<26} {wns:8.1f} {tns:9.1f} {over:10.1f}  {mark}")
    print(f"  a judged stage's WNS may exceed the extracted WNS by at most {arguments.limit:.0f} ps")

    if failed:
        print(f"stage margin: FAIL extracted WNS is more than {arguments.limit:.0f} ps below {', '.join(failed)}")
        return 1
    print("stage margin: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
