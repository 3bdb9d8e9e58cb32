#!/usr/bin/env python3
"""Compare estimated and extracted data arrival on a level's worst setup paths."""
import argparse
import sys


def read_paths(path):
    paths = {}
    order = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            endpoint, arrival, slack, start = line.rstrip("\n").split("\t")
            paths[endpoint] = (float(arrival), float(slack), float(start))
            order.append(endpoint)
    return paths, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted")
    parser.add_argument("estimated")
    parser.add_argument("--paths", type=int, default=500)
    parser.add_argument("--mean-limit", type=float, default=5.0)
    parser.add_argument("--max-limit", type=float, default=10.0)
    arguments = parser.parse_args()

    try:
        extracted, order = read_paths(arguments.extracted)
        estimated, _ = read_paths(arguments.estimated)
    except (OSError, ValueError) as error:
        print(f"rc correlation: FAIL cannot read the path tables: {error}")
        return 1

    # the worst paths by extracted slack, matched by endpoint
    worst = sorted(order, key=lambda endpoint: extracted[endpoint][1])[:arguments.paths]
    if len(worst) < arguments.paths:
        print(f"rc correlation: FAIL only {len(worst)} extracted setup paths, {arguments.paths} needed")
        return 1
    missing = [endpoint for endpoint in worst if endpoint not in estimated]
    if missing:
        print(f"rc correlation: FAIL {len(missing)} endpoints have no estimated path, first {missing[0]}")
        return 1

    errors = []
    for endpoint in worst:
        reference = extracted[endpoint][0]
        if reference <= 0.0:
            print(f"rc correlation: FAIL extracted arrival {reference} ps at {endpoint}")
            return 1
        errors.append((100.0 * (estimated[endpoint][0] - reference) / reference, endpoint))

    signed = sum(error for error, _ in errors) / len(errors)
    absolute = sum(abs(error) for error, _ in errors) / len(errors)
    largest, largest_endpoint = max(errors, key=lambda item: abs(item[0]))
    over = sum(1 for error, _ in errors if abs(error) > arguments.max_limit)
    launch = sum(estimated[endpoint][2] - extracted[endpoint][2] for endpoint in worst) / len(worst)
    data = sum((estimated[endpoint][0] - estimated[endpoint][2]) - (extracted[endpoint][0] - extracted[endpoint][2])
               for endpoint in worst) / len(worst)
    slack_range = (extracted[worst[0]][1], extracted[worst[-1]][1])

    print(f"rc correlation on the {len(worst)} worst setup paths "
          f"(extracted slack {slack_range[0]:.1f} to {slack_range[1]:.1f} ps)")
    print(f"  {'figure':<40} {'value':>9} {'limit':>8}")
    print(f"  {'mean error, absolute':<40} {absolute:8.2f}% {arguments.mean_limit:7.1f}%")
    print(f"  {'mean error, signed':<40} {signed:8.2f}%")
    print(f"  {'largest error':<40} {largest:8.2f}% {arguments.max_limit:7.1f}%")
    print(f"  {'paths beyond the largest limit':<40} {over:9d}")
    print(f"  {'mean difference at the launching pin':<40} {launch:6.1f} ps")
    print(f"  {'mean difference after the launching pin':<40} {data:6.1f} ps")
    print(f"  largest at {largest_endpoint}: estimated {estimated[largest_endpoint][0]:.1f} ps, "
          f"extracted {extracted[largest_endpoint][0]:.1f} ps")

    if absolute > arguments.mean_limit or abs(largest) > arguments.max_limit:
        print("rc correlation: FAIL")
        return 1
    print("rc correlation: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
