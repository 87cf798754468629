# hoga command line
import argparse
import os
import signal
import sys
import time

from . import flash, records
from .capture import main_capture
from .client import ClientError, OperationFailed, RegisterClient, UdpTransport
from .decode import Decoder
from .frames import FrameError, Operation, READ, TIMED_OUT
from .regmap import MapError, RegisterMap, number

EXIT_USAGE = 2
EXIT_REFUSED_DATA = 8

SIDES = {"bid": 0, "ask": 1}
BUSES = {"left": 0, "right": 1}


def value_text(register, value):
    if register is not None and register.signed and value >> 31:
        return f"0x{value:08X} {value - (1 << 32)}"
    return f"0x{value:08X} {value}"


def fields_text(register, value, direction="read"):
    if register is None:
        return ""
    return ", ".join(f"{name} {text}" for name, _, text in register.decode(value, direction))


# register access

def is_address(text):
    return text.lower().startswith("0x") or text.isdigit()


def resolve(client, text):
    """(register, indices, address); an address outside the map has no register."""
    if is_address(text) and number(text) not in client.map.by_address:
        address = number(text)
        if not 0 <= address <= 0xFFFFFF:
            raise MapError(f"address 0x{address:X} does not fit 24 bits")
        return None, (), address
    register, indices = client.map.lookup(text)
    return register, indices, register.address(indices)


def command_read(client, args):
    targets = []
    for name in args.registers:
        if is_address(name):
            targets.append(resolve(client, name))
        else:
            targets.extend((register, indices, register.address(indices))
                           for register, indices in client.map.expand(name))
    answered = client.transact([Operation(READ, address) for _, _, address in targets])
    failed = 0
    for (register, indices, address), operation in zip(targets, answered):
        label = register.label(indices) if register else "(not in the map)"
        if operation.failed:
            failed += 1
            print(f"{label:<24} 0x{address:06X}  {operation.status_name} (0x{operation.status:02X})")
            continue
        fields = fields_text(register, operation.data)
        print(f"{label:<24} 0x{address:06X}  {value_text(register, operation.data)}"
              + (f"  ({fields})" if fields else ""))
    return OperationFailed.exit_code if failed else 0


def command_write(client, args):
    register, indices, address = resolve(client, args.register)
    if register is not None and not register.writable:
        print(f"hoga: {register.label(indices)} is read-only in the register map; the appliance would answer 0xC1")
        return EXIT_USAGE
    value = number(args.value)
    client.write(address, value)
    label = register.label(indices) if register else "(not in the map)"
    fields = fields_text(register, value, "write")
    print(f"{label:<24} 0x{address:06X}  0x{value:08X} written" + (f"  ({fields})" if fields else ""))
    return 0


# status

def command_status(client, args):
    names = ["ID", "VERSION", "BUILD", "STATUS", "CONTROL", "TIME_LOW", "TIME_HIGH", "RAW_LOW", "RAW_HIGH",
             "TIME_SECONDS", "FREQUENCY_ERROR", "PHASE_ERROR", "TIME_CONTROL", "FLUSH_TICKS", "FLASH_STATUS",
             "MDIO_STATUS", "PHY_CONTROL"]
    values = dict(zip(names, client.read_many(names)))
    regmap = client.map
    print(f"appliance {args.appliance}:{args.register_port}")
    print(f"  {flash.describe({'id': values['ID'], 'version': values['VERSION'], 'build': values['BUILD']}, regmap)}")
    for name in ("STATUS", "CONTROL", "TIME_CONTROL", "MDIO_STATUS", "PHY_CONTROL", "FLASH_STATUS"):
        print(f"  {name:<14} 0x{values[name]:08X}")
        for field, _, text in regmap[name].decode(values[name]):
            print(f"    {field:<18} {text}")

    status_register = regmap["STATUS"]
    time_now = values["TIME_HIGH"] << 32 | values["TIME_LOW"]
    raw = values["RAW_HIGH"] << 32 | values["RAW_LOW"]
    locked = status_register.field_value(values["STATUS"], "time_locked")
    holdover = status_register.field_value(values["STATUS"], "holdover")
    state = "not locked" if not locked else "in holdover" if holdover else "locked"
    print(f"time base: {state}, TIME_SECONDS {values['TIME_SECONDS']}, FREQUENCY_ERROR "
          f"{records.signed(values['FREQUENCY_ERROR'], 32)}, PHASE_ERROR {records.signed(values['PHASE_ERROR'], 32)}, "
          f"FLUSH_TICKS {values['FLUSH_TICKS']}")
    print(f"  T {time_now} ticks, R {raw} ticks, T - R {records.signed((time_now - raw) & records.TIME_MASK, 48)} "
          "ticks (latched together)")

    # counters, every block in as few requests as it takes
    blocks = [("tap", ["TAP_STATUS", "frames", "fcs_errors", "runts", "oversize", "foreign", "bad_type",
                       "fifo_drops", "late", "down_events", "stop_drops"], 8),
              ("gateway", ["orders", "first_acks", "later_acks", "expired", "exceptions", "folded"], 4),
              ("side", ["updates", "clamps", "moves", "dropped_quantity", "parity_errors", "clears"], 2)]
    for block, columns, count in blocks:
        targets = [f"{column}[{index}]" for index in range(count) for column in columns]
        if block == "gateway":
            targets = []
            for index in range(count):
                targets += [f"{column}[{index}]" for column in columns]
                targets += [f"class_counts[{index}][{kind}]" for kind in range(7)]
        found = client.read_many(targets)
        headings = columns + ([records.CLASS_NAMES[kind] for kind in range(7)] if block == "gateway" else [])
        per_row = len(headings)
        rows = []
        for index in range(count):
            row = found[index * per_row:(index + 1) * per_row]
            label = ("bid", "ask")[index] if block == "side" else str(index)
            rows.append([label] + [f"0x{row[0]:04X}" if block == "tap" else str(row[0])] +
                        [str(value) for value in row[1:]])
        table = [[block] + headings] + rows
        widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
        print(f"{block}s:")
        for line in table:
            print("  " + "  ".join(cell.rjust(width) if column else cell.ljust(width)
                                   for column, (cell, width) in enumerate(zip(line, widths))))
        if block == "tap":
            for index in range(count):
                text = fields_text(regmap["TAP_STATUS"], found[index * per_row])
                print(f"  tap {index}: {text}")

    sent = client.read_many([f"records_sent[{kind}]" for kind in range(5)])
    lost = client.read_many([f"records_lost[{kind}]" for kind in range(5)])
    others = client.read_many(["batches_sent", "requests_answered", "requests_dropped", "frames_dropped"])
    types = [records.TYPE_NAMES[kind] for kind in range(1, 6)]
    print("records:")
    print("  sent " + ", ".join(f"{name} {value}" for name, value in zip(types, sent)))
    print("  lost " + ", ".join(f"{name} {value}" for name, value in zip(types, lost)))
    print(f"  batches_sent {others[0]}, requests_answered {others[1]}, requests_dropped {others[2]}, "
          f"frames_dropped {others[3]}")
    return 0


# resets and MDIO

def flags_value(register, names, kind):
    bits = register.flag_bits()
    value = 0
    for name in names:
        if name not in bits:
            raise MapError(f"unknown {kind} {name}; the {kind}s are {', '.join(bits)}")
        value |= 1 << bits[name]
    return value


def command_reset(client, args):
    value = flags_value(client.map["DOMAIN_RESET"], args.domains, "domain")
    client.write("DOMAIN_RESET", value)
    print(f"DOMAIN_RESET 0x{value:08X} written: {' '.join(args.domains)} held in reset for 10.24 us from 20 us on")
    return 0


def command_phy_reset(client, args):
    value = flags_value(client.map["PHY_CONTROL"], args.phys, "PHY")
    client.write("PHY_CONTROL", value)
    print(f"PHY_CONTROL 0x{value:08X} written: {' '.join(args.phys)} reset for 20 ms, MDIO held a further 100 ms")
    return 0


def mdio_command(client, args, read):
    return client.map["MDIO_COMMAND"].compose(bus=BUSES[args.bus], read=int(read), phy=args.phy,
                                              register=args.register,
                                              write_data=0 if read else number(args.value))


def poll_limit(client):
    # Allow four answer times, so that a slow link or a simulated appliance is not taken as stuck.
    return max(1.0, 4 * client.timeout)


def mdio_wait(client):
    register = client.map["MDIO_STATUS"]
    limit = poll_limit(client)
    deadline = time.monotonic() + limit
    while True:
        status = client.read("MDIO_STATUS")
        if not register.field_value(status, "busy"):
            return status
        if time.monotonic() > deadline:
            raise OperationFailed(f"MDIO_STATUS still busy after {limit} s")


def command_mdio_read(client, args):
    client.write("MDIO_COMMAND", mdio_command(client, args, True), busy_wait=args.hold_wait)
    status = mdio_wait(client)
    data = client.map["MDIO_STATUS"].field_value(status, "read_data")
    print(f"MDIO bus {args.bus} PHY {args.phy} register {args.register}: 0x{data:04X}")
    return 0


def command_mdio_write(client, args):
    client.write("MDIO_COMMAND", mdio_command(client, args, False), busy_wait=args.hold_wait)
    mdio_wait(client)
    print(f"MDIO bus {args.bus} PHY {args.phy} register {args.register}: 0x{number(args.value) & 0xFFFF:04X} written")
    return 0


# histograms

def bin_range(index):
    if index < 16:
        return index, index
    exponent = 4 + (index - 16) // 16
    mantissa = (index - 16) % 16
    low = (16 + mantissa) << (exponent - 4)
    return low, ((17 + mantissa) << (exponent - 4)) - 1


def command_histogram(client, args):
    bins = client.read_many([f"histogram[{args.gateway}][{index}]" for index in range(512)])
    total = sum(bins)
    print(f"gateway {args.gateway}: {total} latencies")
    print(f"  {'bin':>4} {'ticks from':>12} {'to':>12} {'ns from':>14} {'count':>10}")
    for index, count in enumerate(bins):
        if count or args.all:
            low, high = bin_range(index)
            print(f"  {index:>4} {low:>12} {high:>12} {low * 8:>14} {count:>10}")
    return 0


def command_histogram_clear(client, args):
    mask = flags_value(client.map["HISTOGRAM_CLEAR"], [f"gateway{gateway}" for gateway in args.gateways], "gateway")
    try:
        client.write("HISTOGRAM_CLEAR", mask)
    except OperationFailed as error:
        if error.operation is not None and error.operation.status == TIMED_OUT:
            print("hoga: a core reset interrupted the histogram clear (0xC3), and the bins are partly "
                  "cleared; run the clear again")
        raise
    print(f"HISTOGRAM_CLEAR 0x{mask:X} answered: the histograms of gateway(s) "
          f"{' '.join(str(gateway) for gateway in args.gateways)} are cleared")
    return 0


# band load and band move

def command_band_load(client, args):
    side = SIDES[args.side]
    entries = []
    with open(args.file) as handle:
        for number_, line in enumerate(handle, 1):
            text = line.split("#")[0].split()
            if not text:
                continue
            if len(text) != 2:
                print(f"hoga: {args.file}:{number_}: expected a symbol and a band base")
                return EXIT_USAGE
            entries.append((int(text[0], 0), number(text[1])))
    control = client.read("CONTROL")
    load_bit = client.map["CONTROL"].compose(**{f"{args.side}_band_load": 1})
    client.write("CONTROL", control | load_bit)
    print(f"band load: {args.side} side in band load mode, its book is not valid")
    for symbol, base in entries:
        client.write(f"BAND_BASE[{side}][{symbol}]", base)
    print(f"band load: {len(entries)} band base(s) written")
    client.write("CONTROL", client.read("CONTROL") & ~load_bit)
    print(f"band load: band load mode left, which starts a clear of the {args.side} side (about 7 ms)")
    return 0


def command_band_move(client, args):
    side = SIDES[args.side]
    client.write("MOVE_BASE", number(args.base))
    client.write("MOVE_COMMAND", client.map["MOVE_COMMAND"].compose(side=side, symbol=args.symbol))
    print(f"band move: symbol {args.symbol} of the {args.side} side moves to base {number(args.base)}")
    if args.wait:
        limit = poll_limit(client)
        deadline = time.monotonic() + limit
        while client.map["STATUS"].field_value(client.read("STATUS"), "move_busy") >> side & 1:
            if time.monotonic() > deadline:
                print(f"band move: STATUS move busy still set after {limit} s")
                return 1
        moves, dropped = client.read_many([f"moves[{side}]", f"dropped_quantity[{side}]"])
        print(f"band move: done, moves {moves}, dropped_quantity {dropped}")
    return 0


# flash update, reboot and the running image

def command_flash_update(client, args):
    image, kind = flash.load_image(args.image, client.map.constants["golden_boundary"])
    print(f"flash: {kind} {args.image}, {len(image)} bytes to program from 0x000000")
    before = flash.identify(client)
    print(f"flash: running now: {flash.describe(before, client.map)}")
    updater = flash.FlashUpdater(client)
    try:
        updater.update(image, verify_only=args.verify_only)
    except ClientError as error:
        print(f"flash: update stopped while {updater.step}: {error}")
        print("flash: the primary image may be partly written; run the update again from the start, "
              "which first closes any chip-select period left open")
        raise
    if args.no_reboot:
        return 0
    return finish_reboot(client, args, before)


def finish_reboot(client, args, before):
    after = flash.reboot(client, wait=args.reboot_wait)
    print(f"reboot: answering again: {flash.describe(after, client.map)}")
    for line in flash.which_image(after, before, args.build, args.golden_build):
        print(f"reboot: {line}")
    if args.build is not None and after["build"] != args.build:
        return 7
    return 0


def command_reboot(client, args):
    before = flash.identify(client)
    print(f"reboot: running now: {flash.describe(before, client.map)}")
    return finish_reboot(client, args, before)


def command_identify(client, args):
    identity = flash.identify(client)
    print(flash.describe(identity, client.map))
    for line in flash.which_image(identity, None, args.build, args.golden_build):
        print(line)
    return 0


# the record stream

def command_decode(args):
    # end quietly when a reader such as head stops early
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    output = None
    if args.format != "none":
        output = sys.stdout if args.output in (None, "-") else open(args.output, "w", newline="")
    decoder = Decoder(args.input, args.port, args.lock_step, output, args.format)
    started = time.monotonic()
    decoder.run()
    elapsed = time.monotonic() - started
    if output not in (None, sys.stdout):
        output.close()
    for line in decoder.summary():
        print(f"decode: {line}", file=sys.stderr)
    total = sum(decoder.by_type.values())
    print(f"decode: {total} records in {elapsed:.2f} s, {total / elapsed if elapsed else 0:.0f} records/s",
          file=sys.stderr)
    return EXIT_REFUSED_DATA if decoder.bad or decoder.source.problems else 0


CLIENT_COMMANDS = {
    "status": command_status, "read": command_read, "write": command_write, "reset": command_reset,
    "phy-reset": command_phy_reset, "mdio-read": command_mdio_read, "mdio-write": command_mdio_write,
    "histogram": command_histogram, "histogram-clear": command_histogram_clear, "band-load": command_band_load,
    "band-move": command_band_move, "flash-update": command_flash_update, "reboot": command_reboot,
    "identify": command_identify,
}


def build_value(text):
    """A BUILD as git prints it, eight hex digits with or without 0x."""
    try:
        return int(text, 16)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not a hex BUILD such as 9ee6c1c0")


def parser():
    top = argparse.ArgumentParser(prog="hoga", description="heifer-oga host tools")
    top.add_argument("--appliance", default=os.environ.get("HOGA_APPLIANCE", "192.168.1.10"),
                     help="appliance IPv4 address (HOGA_APPLIANCE, default 192.168.1.10)")
    top.add_argument("--register-port", type=int, default=20296, help="REGISTER_PORT (default 20296)")
    top.add_argument("--timeout", type=float, default=0.25, help="seconds to wait for an answer (default 0.25)")
    top.add_argument("--retries", type=int, default=3, help="sends again of an unanswered read request (default 3)")
    top.add_argument("--map", help="register map (default the package's registers.json)")
    top.add_argument("-v", "--verbose", action="store_true", help="report late answers and sends again")
    commands = top.add_subparsers(dest="command", required=True)

    commands.add_parser("status", help="every flag and counter, the time base")
    command = commands.add_parser("read", help="read registers by name or address")
    command.add_argument("registers", nargs="+", help="NAME, NAME[i], NAME[i][j] or an address; NAME alone reads "
                                                      "every instance")
    command = commands.add_parser("write", help="write a register by name or address")
    command.add_argument("register")
    command.add_argument("value")
    command = commands.add_parser("reset", help="reset domains through DOMAIN_RESET")
    command.add_argument("domains", nargs="+", metavar="DOMAIN",
                         help="core stamp management export_receive tap0 to tap7")
    command = commands.add_parser("phy-reset", help="reset PHYs through PHY_CONTROL")
    command.add_argument("phys", nargs="+", metavar="PHY", help="tap0 to tap7, export")
    for name in ("mdio-read", "mdio-write"):
        command = commands.add_parser(name, help=f"MDIO {name[5:]} through MDIO_COMMAND")
        command.add_argument("--bus", choices=sorted(BUSES), required=True)
        command.add_argument("--phy", type=int, required=True)
        command.add_argument("--register", type=int, required=True)
        if name == "mdio-write":
            command.add_argument("--value", required=True)
        command.add_argument("--hold-wait", type=float, default=0.5,
                             help="seconds to wait for MDIO held or busy before giving up (default 0.5)")
    command = commands.add_parser("histogram", help="read a gateway's latency histogram")
    command.add_argument("gateway", type=int, choices=range(4))
    command.add_argument("--all", action="store_true", help="list empty bins too")
    command = commands.add_parser("histogram-clear", help="clear gateways' histograms")
    command.add_argument("gateways", type=int, nargs="+", choices=range(4))
    command = commands.add_parser("band-load", help="write band bases in band load mode")
    command.add_argument("side", choices=["bid", "ask"])
    command.add_argument("file", help="lines of symbol and band base")
    command = commands.add_parser("band-move", help="move one symbol's band")
    command.add_argument("side", choices=["bid", "ask"])
    command.add_argument("symbol", type=int)
    command.add_argument("base")
    command.add_argument("--wait", action="store_true", help="wait until STATUS move busy clears")
    for name in ("flash-update", "reboot", "identify"):
        command = commands.add_parser(name, help={"flash-update": "program and verify the primary image",
                                                  "reboot": "reboot and report the running image",
                                                  "identify": "ID, VERSION and BUILD"}[name])
        if name == "flash-update":
            command.add_argument("image", help="flash image from make_flash_image.py, or an ecppack bitstream")
            command.add_argument("--verify-only", action="store_true", help="read back and compare only")
            command.add_argument("--no-reboot", action="store_true", help="leave the running image")
        command.add_argument("--build", type=build_value,
                             help="BUILD of the update image (its commit's first 8 hex digits)")
        command.add_argument("--golden-build", type=build_value, help="BUILD of the golden image")
        if name != "identify":
            command.add_argument("--reboot-wait", type=float, default=60.0,
                                 help="seconds to wait for the appliance after the reboot (default 60)")

    command = commands.add_parser("capture", help="write the record stream raw to a file")
    command.add_argument("output")
    command.add_argument("--bind", default="0.0.0.0", help="local address (default every address)")
    command.add_argument("--port", type=int, default=20295, help="record port (default 20295)")
    command.add_argument("--receive-buffer", type=int, default=64 << 20, help="SO_RCVBUF to ask for (default 64 MB)")
    command.add_argument("--count", type=int, help="stop after this many datagrams")
    command.add_argument("--duration", type=float, help="stop after this many seconds")
    command.add_argument("--idle", type=float, help="stop when no datagram came for this many seconds")

    command = commands.add_parser("decode", help="decode a capture, pcap or pcapng file")
    command.add_argument("input")
    command.add_argument("--format", choices=["csv", "jsonl", "none"], default="csv")
    command.add_argument("--output", help="output file (default standard output)")
    command.add_argument("--port", type=int, default=20295, help="record port in a packet capture (default 20295)")
    command.add_argument("--lock-step", type=int,
                         help="first-lock step in ticks, used when the file holds no TIME_LOCKED event")
    return top


def main(argv=None):
    args = parser().parse_args(argv)
    if args.command == "capture":
        return main_capture(args)
    if args.command == "decode":
        try:
            return command_decode(args)
        except (OSError, ValueError) as error:
            print(f"decode: {error}")
            return 1
    try:
        register_map = RegisterMap(args.map) if args.map else RegisterMap()
        transport = UdpTransport(args.appliance, args.register_port)
    except (MapError, OSError) as error:
        print(f"hoga: {error}")
        return 1
    log = (lambda message: print(f"hoga: {message}", file=sys.stderr)) if args.verbose else None
    client = RegisterClient(transport, register_map, args.timeout, args.retries, log)
    try:
        return CLIENT_COMMANDS[args.command](client, args)
    except MapError as error:
        print(f"hoga: {error}")
        return EXIT_USAGE
    except FrameError as error:
        print(f"hoga: {error}")
        return EXIT_USAGE
    except ClientError as error:
        print(f"hoga: {error}")
        return error.exit_code
    except OSError as error:
        print(f"hoga: {error}")
        return 1
    finally:
        transport.close()
