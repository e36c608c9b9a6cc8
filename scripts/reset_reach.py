import json
import sys

FLOPS_WITH_RESET = {"$adff": "ARST", "$adffe": "ARST", "$dffsr": "CLR", "$dffsre": "CLR",
                    "$aldff": "AD", "$aldffe": "AD"}
FLOPS = set(FLOPS_WITH_RESET) | {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
GATE_CELL = "sg13g2_slgcp_1"
TEST_PORT = "test_mode"
AFE_RESET = "afe_rst_n"
CORE_CLOCK = "core_clk"
RESET_CLOCKS = {"core_rst_n": "core_clk", "afe_rst_n": "afe_clk"}


def fail(message):
    print(f"FAIL reset reach: {message}")
    sys.exit(1)


def main(design_file, report_file):
    with open(design_file) as handle:
        modules = json.load(handle)["modules"]
    top = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        fail(f"expected one top module in {design_file}, found {len(top)}")
    module = modules[top[0]]

    # NET DRIVERS
    port_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_bits[bit] = name
    driver = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} ({cell['type']}) has no port directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, pin)
    test_bits = set(module["ports"][TEST_PORT]["bits"]) if TEST_PORT in module["ports"] else set()
    if not test_bits:
        fail(f"the top has no {TEST_PORT} port")
    for port in list(RESET_CLOCKS) + list(RESET_CLOCKS.values()):
        if port not in module["ports"]:
            fail(f"the top lacks {port}")

    cells = module["cells"]
    bit_names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_names:
                bit_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    def register_name(name):
        bits = cells[name]["connections"].get("Q", [])
        return bit_names.get(bits[0], name) if bits else name

    # CLOCK OF A REGISTER
    def clock_of(bit, seen=None):
        seen = seen or set()
        if bit in port_bits:
            return port_bits[bit]
        if bit in seen or bit not in driver:
            return None
        seen.add(bit)
        name, _ = driver[bit]
        cell = cells[name]
        if cell["type"] == GATE_CELL:
            return clock_of(cell["connections"]["CLK"][0], seen)
        if cell["type"] in ("$buf", "$pos"):
            return clock_of(cell["connections"]["A"][0], seen)
        return None

    # COMBINATIONAL FAN-IN
    # Returns the ports and the registers whose outputs reach the bit through logic alone.
    def fan_in(bit):
        ports, registers, stack, seen = set(), set(), [bit], set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current in port_bits:
                if current not in test_bits:
                    ports.add(port_bits[current])
                continue
            if current not in driver:
                continue
            name, _ = driver[current]
            cell = cells[name]
            kind = cell["type"]
            if kind in FLOPS:
                registers.add(name)
                continue
            if not kind.startswith("$"):
                registers.add(name)
                continue
            connections = cell["connections"]
            # functional mode, test_mode low
            if kind == "$mux" and all(b in test_bits for b in connections["S"]):
                stack.extend(connections["A"])
                continue
            directions = cell["port_directions"]
            for pin, bits in connections.items():
                if directions[pin] == "input":
                    stack.extend(bits)
        return ports, registers

    # ASYNCHRONOUS REACH
    # A port reaches a register asynchronously through the logic before its reset pin, or through
    # a register there that the port reaches asynchronously. Paths through D pins are synchronous.
    reach = {}

    def reach_of(name, stack=()):
        if name in reach:
            return reach[name]
        cell = cells[name]
        pin = FLOPS_WITH_RESET.get(cell["type"])
        result = set()
        if pin is not None and name not in stack:
            for bit in cell["connections"][pin]:
                ports, registers = fan_in(bit)
                result |= ports
                for register in registers:
                    result |= reach_of(register, stack + (name,))
        reach[name] = result
        return result

    registers = [name for name, cell in cells.items() if cell["type"] in FLOPS]
    if not registers:
        fail("the design holds no registers")
    by_clock = {}
    offenders = []
    lines = []
    for name in sorted(registers):
        cell = cells[name]
        clock = clock_of(cell["connections"]["CLK"][0])
        if clock is None:
            fail(f"cannot trace the clock of {name} to a port")
        ports = reach_of(name)
        key = (clock, ",".join(sorted(ports)) or "none")
        by_clock[key] = by_clock.get(key, 0) + len(cell["connections"].get("Q", []))
        lines.append(f"{clock:8} {key[1]:22} {register_name(name)}")
        if clock == CORE_CLOCK and AFE_RESET in ports:
            offenders.append(register_name(name))

    # CROSS-DOMAIN CLEARS
    # A reset port that clears a register of the other clock asynchronously races that clock's
    # edges. It is allowed only where every register of that clock which the cleared register
    # feeds is cleared by the same port.
    clocks = {name: clock_of(cells[name]["connections"]["CLK"][0]) for name in registers}
    feeders = {}
    for name in registers:
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input" or pin in ("CLK", FLOPS_WITH_RESET.get(cell["type"])):
                continue
            for bit in bits:
                feeders.setdefault(name, set()).update(fan_in(bit)[1])
    crossings = []
    for target in sorted(registers):
        for source in sorted(feeders.get(target, ())):
            if source not in clocks or clocks[source] != clocks[target]:
                continue
            for port in sorted(reach_of(source)):
                if RESET_CLOCKS.get(port, clocks[source]) != clocks[source] and port not in reach_of(target):
                    crossings.append((port, clocks[source], register_name(source), register_name(target)))

    with open(report_file, "w") as handle:
        handle.write("clock    reached by             register\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("\nreset port  clock     cleared register -> register that the port does not clear\n")
        for port, clock, source, target in crossings:
            handle.write(f"{port:11} {clock:9} {source} -> {target}\n")
    print("register bits by clock and by the reset ports that reach them asynchronously:")
    for (clock, ports), bits in sorted(by_clock.items()):
        print(f"  {clock:8} {ports:22} {bits:6}")
    status = 0
    if offenders:
        for name in sorted(offenders)[:20]:
            print(f"  {AFE_RESET} resets {name} ({CORE_CLOCK})")
        print(f"FAIL reset reach: {AFE_RESET} reaches the asynchronous reset of {len(offenders)} {CORE_CLOCK} registers")
        status = 1
    else:
        print(f"PASS reset reach: {AFE_RESET} reaches no {CORE_CLOCK} register's asynchronous reset")
    if crossings:
        groups = {}
        for port, clock, source, target in crossings:
            groups.setdefault((port, clock, source), set()).add(target.split("[")[0])
        for (port, clock, source), targets in sorted(groups.items()):
            print(f"  {port} clears {source} ({clock}), which feeds {', '.join(sorted(targets))}, not cleared by {port}")
        print(f"FAIL reset reach: a reset port clears {len(groups)} registers of the other clock that feed registers it does not clear")
        status = 1
    else:
        print("PASS reset reach: no reset port clears a register of the other clock that feeds a register it does not clear")
    sys.exit(status)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: reset_reach.py DESIGN_JSON REPORT")
    main(sys.argv[1], sys.argv[2])
