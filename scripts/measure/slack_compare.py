# ---------------------------------------------------------------------------
# slack_compare.py : stage slacks against sign-off slacks per endpoint
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import numpy


def fail(message):
    print(f"slack_compare: FAIL {message}")
    sys.exit(1)


# Endpoint slacks of one timing run, with the mode and core period in force
class Table(dict):
    def __init__(self, slacks, mode, period, path):
        super().__init__(slacks)
        self.mode = mode
        self.period = period
        self.path = path


def read_slacks(path, check="setup"):
    slacks = {}
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with text:
        header = re.match(r"# stage \S+, (\w+) slack \(ps\) of \d+ endpoints, \d+ in all, "
                          r"mode (\w+), clk period (\S+) ps$", text.readline().rstrip())
        if not header:
            fail(f"{path}: no slack header")
        if header[1] != check:
            fail(f"{path}: {header[1]} slacks where {check} slacks are compared")
        for number, line in enumerate(text, 2):
            words = line.split()
            if len(words) != 2:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                slacks[words[0]] = float(words[1])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack: {line.rstrip()}")
    if not slacks:
        fail(f"{path}: no endpoints")
    return Table(slacks, header[2], header[3], path)


# Slacks of a stage and of sign-off are compared only in one mode at one
# period, since the functional constraints take the period from the run.
def same_timing(stage, signoff):
    if (stage.mode, stage.period) != (signoff.mode, signoff.period):
        fail(f"{stage.path} is timed in {stage.mode} at {stage.period} ps, {signoff.path} in {signoff.mode} "
             f"at {signoff.period} ps")


def read_margins(path):
    margins = {}
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            found = re.match(r"(\w+)\s+(-?\d+(?:\.\d+)?)\s+\S", line)
            if not found:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            margins[found[1]] = float(found[2])
    return margins


def percentiles(values, points):
    return {point: float(numpy.percentile(values, point)) for point in points}


def common_endpoints(name, stage, signoff, unmatched):
    common = [endpoint for endpoint in signoff if endpoint in stage]
    if len(common) < (1.0 - unmatched / 100.0) * len(signoff):
        fail(f"{name}: only {len(common)} of {len(signoff)} sign-off endpoints have a slack at the stage")
    return common


# ---------------------------------------------------------------------------
# Global route against sign-off
# ---------------------------------------------------------------------------

def correlation(options):
    stage = read_slacks(options.stage)
    signoff = read_slacks(options.signoff)
    same_timing(stage, signoff)
    if len(signoff) < options.worst:
        fail(f"{len(signoff)} sign-off endpoints, fewer than {options.worst}")

    # The worst endpoints are taken at sign-off, where they bind.
    worst = sorted(signoff, key=signoff.get)[:options.worst]
    missing = [name for name in worst if name not in stage]
    if missing:
        fail(f"{len(missing)} of the {options.worst} worst endpoints have no slack at the stage: {missing[:3]}")
    change = numpy.array([signoff[name] - stage[name] for name in worst])
    within = float(numpy.mean(numpy.abs(change) <= options.within)) * 100.0
    spread = percentiles(change, (0, 5, 10, 50, 90, 95, 100))

    print(f"Worst {options.worst} setup endpoints at sign-off, {signoff.mode} at a clk period of {signoff.period} ps: "
          "slack at sign-off minus slack at global route (ps)")
    print(f"  sign-off slack of the {options.worst}th endpoint {signoff[worst[-1]]:.1f} ps, worst {signoff[worst[0]]:.1f} ps")
    print(f"  mean {change.mean():+.1f}, min {spread[0]:+.1f}, p5 {spread[5]:+.1f}, p10 {spread[10]:+.1f}, "
          f"median {spread[50]:+.1f}, p90 {spread[90]:+.1f}, p95 {spread[95]:+.1f}, max {spread[100]:+.1f}")
    print("  distribution")
    edges = [-numpy.inf, -45, -30, -15, -5, 5, 15, 30, 45, numpy.inf]
    counts, _ = numpy.histogram(change, bins=edges)
    for low, high, count in zip(edges[:-1], edges[1:], counts):
        label = f"{low:+.0f} to {high:+.0f}" if numpy.isfinite(low) and numpy.isfinite(high) else \
            (f"below {high:+.0f}" if not numpy.isfinite(low) else f"above {low:+.0f}")
        print(f"    {label:>14} ps  {count:5d}  {'#' * int(round(60.0 * count / len(change)))}")

    # The same for the worst endpoints at global route, for information
    early = sorted((name for name in stage if name in signoff), key=stage.get)[:options.worst]
    early_change = numpy.array([signoff[name] - stage[name] for name in early])
    early_within = float(numpy.mean(numpy.abs(early_change) <= options.within)) * 100.0
    print(f"  worst {options.worst} at global route instead: {early_within:.1f}% within {options.within:g} ps, "
          f"median {numpy.median(early_change):+.1f} ps")

    passed = within >= options.share
    print(f"{'PASS' if passed else 'FAIL'} global route: {within:.1f}% of the worst {options.worst} endpoints within "
          f"{options.within:g} ps of sign-off, target at least {options.share:g}%")
    with open(options.table, "w") as table:
        table.write(f"# setup slack at sign-off minus slack at global route, worst {options.worst} endpoints at sign-off\n")
        table.write(f"source {{{options.source}}}\n")
        table.write(f"grt setup endpoints {options.worst} within_ps {options.within:g} share_pct {within:.1f} "
                    f"target_pct {options.share:g} median_ps {spread[50]:.1f} p5_ps {spread[5]:.1f} "
                    f"p95_ps {spread[95]:.1f} min_ps {spread[0]:.1f} max_ps {spread[100]:.1f}\n")
    return passed


# ---------------------------------------------------------------------------
# Stage margins
# ---------------------------------------------------------------------------

def margins(options):
    assumed = read_margins(options.margins)
    signoff = read_slacks(options.signoff)
    passed = True
    rows = []
    for entry in options.stage:
        name, _, path = entry.partition("=")
        if name not in assumed:
            fail(f"{options.margins} has no margin for stage {name}")
        margin = assumed[name]
        stage = read_slacks(path)
        same_timing(stage, signoff)
        common = common_endpoints(name, stage, signoff, options.unmatched)
        loss = numpy.array([stage[endpoint] - signoff[endpoint] for endpoint in common])
        beyond = int(numpy.sum(loss > margin))
        share = 100.0 * beyond / len(loss)
        spread = percentiles(loss, (50, 98, 100))
        ok = share < options.limit
        passed = passed and ok
        print(f"{'PASS' if ok else 'FAIL'} margin {name}: {beyond} of {len(loss)} endpoints ({share:.2f}%) lose more "
              f"than {margin:g} ps to sign-off, target under {options.limit:g}%; loss median {spread[50]:+.1f}, "
              f"98th percentile {spread[98]:+.1f}, largest {spread[100]:+.1f} ps")
        # Endpoints that bind at sign-off, for information
        worst = [endpoint for endpoint in sorted(signoff, key=signoff.get)[:options.worst] if endpoint in stage]
        worst_beyond = sum(1 for endpoint in worst if stage[endpoint] - signoff[endpoint] > margin)
        print(f"  of the worst {len(worst)} at sign-off, {worst_beyond} ({100.0 * worst_beyond / len(worst):.2f}%) "
              f"lose more than {margin:g} ps")
        rows.append(f"stage {name} margin_ps {margin:g} endpoints {len(loss)} beyond {beyond} share_pct {share:.2f} "
                    f"limit_pct {options.limit:g} loss_p50_ps {spread[50]:.1f} loss_p98_ps {spread[98]:.1f} "
                    f"loss_max_ps {spread[100]:.1f}")
    with open(options.table, "w") as table:
        table.write("# setup slack lost from each stage to sign-off, all constrained endpoints\n")
        table.write(f"source {{{options.source}}}\n")
        table.write("\n".join(rows) + "\n")
    return passed


# ---------------------------------------------------------------------------
# Hold margins
# ---------------------------------------------------------------------------

# Only endpoints whose hold slack lies below the window at the stage or at
# sign-off are counted. The repair acts only below its margin, and a loss
# matters only where it brings an endpoint near zero. The many endpoints of
# wide hold slack sit on long paths, whose loss grows with their length and
# would set the margin for the short paths that need it. An endpoint left
# out kept at least the window's hold at sign-off, and every one that came
# near zero there is counted.
def hold(options):
    assumed = read_margins(options.margins)

    # One sign-off table a mode. Shift paths take most of the delay cells,
    # and the same stage margin repairs them, so each mode is judged.
    signoffs = {}
    for path in options.signoff:
        signoff = read_slacks(path, "hold")
        if signoff.mode in signoffs:
            fail(f"two sign-off tables of mode {signoff.mode}: {signoffs[signoff.mode].path}, {path}")
        signoffs[signoff.mode] = signoff
        print(f"Sign-off hold slack at FF, {signoff.mode}: worst {min(signoff.values()):+.1f} ps over "
              f"{len(signoff)} endpoints")
    passed = True
    rows = []
    judged = set()
    for entry in options.stage:
        name, _, path = entry.partition("=")
        if name not in assumed:
            fail(f"{options.margins} has no hold margin for stage {name}")
        margin = assumed[name]
        if margin >= options.window:
            fail(f"{name}: hold margin {margin:g} ps is not below the window of {options.window:g} ps")
        stage = read_slacks(path, "hold")
        if stage.mode not in signoffs:
            fail(f"{path}: no sign-off table of mode {stage.mode}")
        signoff = signoffs[stage.mode]
        same_timing(stage, signoff)
        judged.add(stage.mode)
        title = f"{name} ({stage.mode})"
        common = common_endpoints(title, stage, signoff, options.unmatched)
        near = [endpoint for endpoint in common if min(stage[endpoint], signoff[endpoint]) < options.window]
        if not near:
            fail(f"{title}: no endpoint below {options.window:g} ps of hold slack")
        loss = numpy.array([stage[endpoint] - signoff[endpoint] for endpoint in near])
        beyond = int(numpy.sum(loss > margin))
        share = 100.0 * beyond / len(loss)
        spread = percentiles(loss, (50, 98, 100))
        ok = share < options.limit
        passed = passed and ok
        print(f"{'PASS' if ok else 'FAIL'} hold margin {title}: {beyond} of {len(loss)} endpoints ({share:.2f}%) "
              f"below {options.window:g} ps lose more than {margin:g} ps to sign-off, target under "
              f"{options.limit:g}%; loss median {spread[50]:+.1f}, 98th percentile {spread[98]:+.1f}, "
              f"largest {spread[100]:+.1f} ps")

        # Every constrained endpoint, for information
        every = numpy.array([stage[endpoint] - signoff[endpoint] for endpoint in common])
        every_spread = percentiles(every, (50, 98, 100))
        every_beyond = int(numpy.sum(every > margin))
        print(f"  of all {len(every)} endpoints, {every_beyond} ({100.0 * every_beyond / len(every):.2f}%) lose more "
              f"than {margin:g} ps; loss median {every_spread[50]:+.1f}, 98th percentile {every_spread[98]:+.1f}, "
              f"largest {every_spread[100]:+.1f} ps; worst hold slack at the stage {min(stage.values()):+.1f} ps")
        bands = [options.window, 50.0, 100.0, numpy.inf]
        for low, high in zip([-numpy.inf] + bands[:-1], bands):
            band = numpy.array([stage[endpoint] - signoff[endpoint] for endpoint in common
                                if low <= stage[endpoint] < high])
            label = f"below {high:g} ps" if low == -numpy.inf else \
                (f"{low:g} to {high:g} ps" if numpy.isfinite(high) else f"{low:g} ps and above")
            if len(band):
                print(f"    hold slack at the stage {label:>15}: {len(band):5d} endpoints, loss 98th percentile "
                      f"{numpy.percentile(band, 98):+.1f}, largest {band.max():+.1f} ps")
        rows.append(f"hold {name} mode {stage.mode} margin_ps {margin:g} window_ps {options.window:g} "
                    f"endpoints {len(loss)} beyond {beyond} share_pct {share:.2f} limit_pct {options.limit:g} "
                    f"loss_p50_ps {spread[50]:.1f} loss_p98_ps {spread[98]:.1f} loss_max_ps {spread[100]:.1f}")
    unjudged = sorted(set(signoffs) - judged)
    if unjudged:
        fail(f"no stage table of mode {', '.join(unjudged)}")
    with open(options.table, "w") as table:
        table.write(f"# hold slack at FF lost from each stage to sign-off, endpoints below {options.window:g} ps "
                    "at the stage or at sign-off, by mode\n")
        table.write(f"source {{{options.source}}}\n")
        table.write("\n".join(rows) + "\n")
    return passed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    grt = commands.add_parser("correlation")
    grt.add_argument("--stage", required=True)
    grt.add_argument("--signoff", required=True)
    grt.add_argument("--worst", type=int, default=1000)
    grt.add_argument("--within", type=float, default=15.0)
    grt.add_argument("--share", type=float, default=90.0)
    grt.add_argument("--source", required=True)
    grt.add_argument("--table", required=True)

    stages = commands.add_parser("margins")
    stages.add_argument("--stage", action="append", required=True, help="NAME=SLACKS")
    stages.add_argument("--signoff", required=True)
    stages.add_argument("--margins", required=True)
    stages.add_argument("--limit", type=float, default=2.0)
    stages.add_argument("--worst", type=int, default=1000)
    stages.add_argument("--unmatched", type=float, default=1.0)
    stages.add_argument("--source", required=True)
    stages.add_argument("--table", required=True)

    holds = commands.add_parser("hold")
    holds.add_argument("--stage", action="append", required=True, help="NAME=SLACKS")
    holds.add_argument("--signoff", action="append", required=True)
    holds.add_argument("--margins", required=True)
    holds.add_argument("--window", type=float, required=True)
    holds.add_argument("--limit", type=float, default=2.0)
    holds.add_argument("--unmatched", type=float, default=1.0)
    holds.add_argument("--source", required=True)
    holds.add_argument("--table", required=True)

    options = parser.parse_args()
    command = {"correlation": correlation, "margins": margins, "hold": hold}[options.command]
    passed = command(options)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
