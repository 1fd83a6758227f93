#!/usr/bin/env python3
"""Four-state simulation of power-up and reset: no control output of the top may be X or Z."""

import argparse
import os
import sys

from scan_flush import PASS, FAIL, CANNOT_RUN, CHECK_DIR, CannotRun, Netlist, simulate

TESTBENCH = os.path.join(CHECK_DIR, "reset_xsim_tb.sv")
CONTROLS = ["pix_tready", "det_tvalid", "det_tuser", "det_tlast", "cfg_awready", "cfg_wready",
            "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_irq", "scan_out"]
DATA = ["det_tdata", "cfg_bresp", "cfg_rdata", "cfg_rresp"]


def read_samples(output):
    samples = []
    for line in output.splitlines():
        words = line.split()
        if len(words) < 4 or words[0] != "SAMPLE":
            continue
        values = dict(word.split("=", 1) for word in words[4:])
        samples.append((words[2], float(words[3]), values))
    done = [line for line in output.splitlines() if line.startswith("XSIM DONE")]
    if not samples or not done or int(done[0].split()[2]) != len(samples):
        raise CannotRun("the simulation gave %d samples and no proper end" % len(samples))
    missing = [name for name in CONTROLS + DATA if name not in samples[0][2]]
    if missing:
        raise CannotRun("the samples lack %s" % ", ".join(missing))
    return samples


def unknown(value):
    return any(bit in "xXzZ" for bit in value)


def xsim(sources, work, quiet=False):
    """Runs the check and returns the exit status and the failing outputs."""
    lines = []
    say = lines.append if quiet else print
    os.makedirs(work, exist_ok=True)
    for source in sources:
        if not os.path.isfile(source):
            raise CannotRun("no source %s" % source)

    output, seconds = simulate(work, [TESTBENCH] + [os.path.abspath(source) for source in sources], [],
                               "xsim.log")
    samples = read_samples(output)

    named = sources[0] if len(sources) == 1 else "%s and %d more files" % (sources[0], len(sources) - 1)
    say("Reset simulation of %s" % named)
    say("%d samples on core_clk falling edges after both resets, simulation %.1f s"
        % (len(samples), seconds))
    say("%-12s %-9s %-20s %s" % ("output", "unknown", "first unknown", "value at the end"))
    failing = []
    for name in CONTROLS + DATA:
        bad = [(phase, time) for phase, time, values in samples if unknown(values[name])]
        first = "-" if not bad else "%s ns (%s)" % (bad[0][1], bad[0][0])
        note = "" if name in CONTROLS else "  (data, not judged)"
        say("%-12s %3d of %-2d %-20s %s%s" % (name, len(bad), len(samples), first, samples[-1][2][name], note))
        if bad and name in CONTROLS:
            failing.append(name)
    status = FAIL if failing else PASS
    if failing:
        say("FAIL: unknown after reset: %s" % ", ".join(failing))
    say("RESET XSIM %s" % ("PASS" if status == PASS else "FAIL"))
    return status, failing


# Demonstration on a broken copy
def demonstrate(netlist_path, work, flop_match):
    os.makedirs(work, exist_ok=True)
    netlist = Netlist(netlist_path)
    scan, plain = netlist.flops()
    flops = sorted(name for name in scan + plain if flop_match in name)
    if len(flops) != 1:
        raise CannotRun("%d flops match '%s'" % (len(flops), flop_match))
    netlist.edit_pin(flops[0], "RESET_B", "1'b1")
    path = os.path.join(work, "no_reset.v")
    netlist.write(path)

    status, failing = xsim([path], os.path.join(work, "no_reset"), quiet=True)
    refused = status == FAIL
    print("bad input no_reset: the reset of %s is tied off" % flops[0])
    print("    check %s, unknown outputs: %s" % ("failed" if status == FAIL else "passed",
                                                 ", ".join(failing) or "none"))
    print("    %s" % ("as it must" if refused else "WRONG: an output must be unknown"))
    print("RESET XSIM BAD %s" % ("PASS" if refused else "FAIL"))
    return PASS if refused else FAIL


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="*", default=os.environ.get("NETLIST", "").split(),
                        help="netlist, or the RTL files (default: environment NETLIST)")
    parser.add_argument("--work", default="build/checks/reset_xsim", help="folder of the run")
    parser.add_argument("--bad", action="store_true",
                        help="run the check on a copy of the netlist with one reset tied off")
    parser.add_argument("--flop", default="u_axil.cfg_bvalid",
                        help="the flop that --bad leaves without reset, by part of its name")
    args = parser.parse_args()
    if not args.sources:
        print("RESET XSIM FAIL: no netlist given")
        return CANNOT_RUN
    try:
        if args.bad:
            if len(args.sources) != 1:
                raise CannotRun("--bad takes one netlist")
            return demonstrate(args.sources[0], args.work, args.flop)
        return xsim(args.sources, args.work)[0]
    except (CannotRun, OSError, ValueError) as error:
        print("RESET XSIM FAIL: the check could not run: %s" % error)
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
