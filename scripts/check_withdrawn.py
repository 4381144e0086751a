import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

WITHDRAWN = "fakeram7_256x256"
KIT = "build/kit/asap7"
UNKNOWN = re.compile(r"Module [`\\]*(\S+?)'? referenced in module .* is not part of the design")


def fail(message):
    sys.exit(f"check_withdrawn: {message}")


def kit_libraries(kit):
    libraries = sorted(glob.glob(os.path.join(kit, "lib", "NLDM", "*.lib*")))
    if not libraries:
        fail(f"no Liberty in {kit}/lib/NLDM (run make kit)")
    named = [path for path in libraries if WITHDRAWN in os.path.basename(path)]
    if named:
        fail(f"the kit copy still holds a view of the withdrawn shape: {', '.join(named)}")
    return libraries


# links the netlist against the kit copy's cells and macros, as the flow does
def link(netlist, libraries):
    if shutil.which("yosys") is None:
        fail("yosys is not on PATH")
    script = "".join(f"read_liberty -lib {path}\n" for path in libraries)
    script += f"read_verilog -sv {netlist}\nhierarchy -check -auto-top\n"
    result = subprocess.run(["yosys", "-q", "-p", script.replace("\n", "; ")], capture_output=True, text=True)
    output = result.stdout + result.stderr
    return result.returncode, output


def check(netlist, kit):
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    libraries = kit_libraries(kit)
    with open(netlist, errors="replace") as handle:
        named = WITHDRAWN in handle.read()
    code, output = link(netlist, libraries)
    unknown = sorted(set(UNKNOWN.findall(output)))
    if code == 0 and not named:
        print(f"check_withdrawn {netlist}: links against {len(libraries)} libraries of {kit}, no {WITHDRAWN}")
        return True
    if unknown:
        print(f"check_withdrawn {netlist}: unknown module(s) {', '.join(unknown)}")
    elif code != 0:
        print(output.strip()[-2000:])
        print(f"check_withdrawn {netlist}: yosys failed (exit {code})")
    if named:
        print(f"check_withdrawn {netlist}: names {WITHDRAWN}")
    return False


def main():
    parser = argparse.ArgumentParser(description=f"a netlist must link against the kit copy and use no {WITHDRAWN}")
    parser.add_argument("netlist")
    parser.add_argument("--kit", default=KIT)
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails on the netlist and names the shape")
    args = parser.parse_args()

    if args.expect_fail:
        captured = subprocess.run([sys.executable, __file__, args.netlist, "--kit", args.kit], capture_output=True, text=True)
        sys.stdout.write(captured.stdout)
        if captured.returncode != 0 and WITHDRAWN in captured.stdout:
            print(f"check_withdrawn self-test: {args.netlist} fails as it must")
            return
        fail(f"self-test: {args.netlist} was not refused for {WITHDRAWN}")

    if not check(args.netlist, args.kit):
        sys.exit(1)


if __name__ == "__main__":
    main()
