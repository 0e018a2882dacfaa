# Ties one pin of one netlist instance to a constant in place, as if its wire had been lost to the supply
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "signoff"))
from netlist import rewire  # noqa: E402


def main(netlist_path, instance, pin, level):
    if level not in ("0", "1"):
        print(f"the level must be 0 or 1, not {level}")
        return 1
    path = Path(netlist_path)
    try:
        text = rewire(path.read_text(), instance, pin, f"1'b{level}")
    except (AttributeError, LookupError):
        print(f"{path} has no instance {instance} with a pin {pin}")
        return 1
    path.write_text(text)
    print(f"{instance}/{pin} tied to {level}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: tie_pin.py NETLIST INSTANCE PIN 0|1")
    sys.exit(main(*sys.argv[1:]))
