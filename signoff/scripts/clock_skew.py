#!/usr/bin/env python3
import argparse
import os
import statistics
import sys


def session_periods(path):
    """Clock periods that a flat timing session read, or None where it wrote none."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")[1:]
    except OSError:
        return None
    periods = {}
    for line in filter(None, lines):
        clock, period = line.split("\t")
        periods[clock] = float(period)
    return periods or None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="netlists and parasitics the sessions read")
    parser.add_argument("--sessions", nargs="+", required=True, help="registers.tsv of each flat timing session")
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's core clock period")
    arguments = parser.parse_args()

    problems = []
    print(f"{'session':14} {'clock':8} {'period':>8} {'registers':>9} {'insertion mean':>14} {'min':>8} {'max':>8} "
          f"{'skew':>7}  (ps, late arrival)")
    for path in arguments.sessions:
        session = os.path.basename(os.path.dirname(path))
        if not os.path.exists(path):
            print(f"clock skew: cannot run: {path} is missing, the flat timing sessions must run first")
            return 1
        stale = [source for source in arguments.sources if os.path.getmtime(path) < os.path.getmtime(source)]
        if stale:
            print(f"clock skew: cannot run: {path} is older than {stale[0]}, the flat timing sessions must run again")
            return 1
        periods = session_periods(os.path.join(os.path.dirname(path), "clocks.tsv"))
        if periods is None:
            print(f"clock skew: cannot run: {session} recorded no clock periods, the flat timing sessions must run again")
            return 1
        if session.startswith("func") and abs(periods.get("clk", 0.0) - arguments.period_ps) > 0.05:
            print(f"clock skew: cannot run: {session} timed clk at {periods.get('clk', 0.0):.1f} ps, "
                  f"the grade's period is {arguments.period_ps:.1f} ps")
            return 1
        arrivals = {}
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                for clock in filter(None, fields["clock"].split(",")):
                    arrivals.setdefault(clock, []).append(float(fields["arrival_late_ps"]))
        if not arrivals:
            print(f"clock skew: cannot run: {path} holds no clocked register")
            return 1
        for clock, values in sorted(arrivals.items()):
            skew = max(values) - min(values)
            print(f"{session:14} {clock:8} {periods.get(clock, 0.0):8.1f} {len(values):9d} "
                  f"{statistics.mean(values):14.1f} {min(values):8.1f} {max(values):8.1f} {skew:7.1f}")
            if skew > arguments.limit_ps:
                problems.append(f"{clock} in {session}: skew {skew:.1f} ps over {arguments.limit_ps:.0f} ps")

    for problem in problems:
        print(f"clock skew: {problem}")
    print(f"clock skew: grade period {arguments.period_ps:.1f} ps, at most {arguments.limit_ps:.0f} ps of skew")
    print(f"clock skew: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
