import argparse
import pathlib
import sys

from . import registers
from .capture import Capture
from .compare import CompareError, Comparison
from .framing import STATUS_TEXT
from .link import DeviceError, Link, LinkFailure
from .probe import Probe
from .tracing import Trace, parse_trigger
from .transport import NoBridge, SimTransport, TransportError

COMMANDS = ("probe", "regs", "capture", "trace", "compare")
DEFAULT_TESTBENCH = pathlib.Path(__file__).resolve().parents[2] / "build" / "tb" / "device" / "tb"
DEFAULT_TIMEOUT = 150_000

PASSED, CHECK_FAILED, USAGE, TRANSPORT, LINK_ERRORS = 0, 1, 2, 3, 4

USAGE_TEXT = """usage: paff-host [--device [SERIAL] | --sim [TB]] [--video N=DIR[,start=K][,loop][,enable-at=CYCLES]]...
                 [--fault KIND[=ARG]]... [--sim-log DIR] [--timeout-cycles N] [--quiet] [--verbose]
                 COMMAND ...

commands:
  probe                          bring-up register sequence and SDRAM data pin test
  regs read NAME|ADDRESS ...     read registers
  regs write NAME|ADDRESS VALUE  write a register
  regs list                      the register map
  capture --out DIR ...          stream records and events of a capture to files
  trace --lane L --trigger T --vcd FILE [--position P] [--wait-cycles N] [--start W,H]
  compare --case DIR --capture DIR [--channel N] [--release 1|2] [--model PATH]

'paff-host COMMAND --help' describes a command."""

FAULTS = ("drop-answer", "drop-answer-to", "corrupt-record", "stall-after")


class UsageError(Exception):
    pass


def say(text):
    print(text, flush=True)


def error(text):
    print(f"paff-host: {text}", file=sys.stderr, flush=True)


def parse_globals(argv):
    options = {"transport": "device", "serial": None, "testbench": None, "video": [], "faults": [],
               "sim_log": None, "timeout": DEFAULT_TIMEOUT, "quiet": False, "verbose": False}
    index = 0

    def value(name):
        nonlocal index
        if index + 1 >= len(argv):
            raise UsageError(f"{name} needs a value")
        index += 1
        return argv[index]

    while index < len(argv) and argv[index] not in COMMANDS:
        word = argv[index]
        optional = index + 1 < len(argv) and argv[index + 1] not in COMMANDS and not argv[index + 1].startswith("-")
        if word in ("-h", "--help"):
            say(USAGE_TEXT)
            raise SystemExit(PASSED)
        elif word == "--device":
            options["transport"] = "device"
            if optional:
                options["serial"] = value(word)
        elif word == "--sim":
            options["transport"] = "sim"
            if optional:
                options["testbench"] = value(word)
        elif word == "--video":
            options["video"].append(parse_video(value(word)))
        elif word == "--fault":
            options["faults"].append(parse_fault(value(word)))
        elif word == "--sim-log":
            options["sim_log"] = value(word)
        elif word == "--timeout-cycles":
            options["timeout"] = parse_count(word, value(word), 1)
        elif word == "--quiet":
            options["quiet"] = True
        elif word == "--verbose":
            options["verbose"] = True
        else:
            raise UsageError(f"unknown option {word}")
        index += 1
    if index >= len(argv):
        raise UsageError("no command given")
    if options["transport"] == "device" and (options["video"] or options["faults"] or options["sim_log"]):
        raise UsageError("--video, --fault and --sim-log need --sim")
    return options, argv[index], argv[index + 1:]


def parse_count(name, text, lowest=0):
    try:
        number = int(text, 0)
    except ValueError:
        raise UsageError(f"{name} takes a number, not '{text}'") from None
    if number < lowest:
        raise UsageError(f"{name} must be at least {lowest}")
    return number


def parse_video(text):
    port, _, rest = text.partition("=")
    if port not in ("0", "1", "2") or not rest:
        raise UsageError(f"--video takes N=DIR with N from 0 to 2, not '{text}'")
    folder, *settings = rest.split(",")
    video = {"port": int(port), "folder": pathlib.Path(folder), "start": 0, "loop": 0, "enable_at": 0}
    for setting in settings:
        key, _, number = setting.partition("=")
        if key == "loop" and not number:
            video["loop"] = 1
        elif key == "start":
            video["start"] = parse_count("start", number)
        elif key == "enable-at":
            video["enable_at"] = parse_count("enable-at", number)
        else:
            raise UsageError(f"--video setting '{setting}' is not start=K, loop or enable-at=CYCLES")
    if not (video["folder"] / "pictures.raw").is_file():
        raise UsageError(f"--video {text}: {video['folder']} holds no pictures.raw")
    return video


def parse_fault(text):
    kind, _, argument = text.partition("=")
    if kind not in FAULTS or not argument:
        raise UsageError(f"--fault takes {', '.join(name + '=ARG' for name in FAULTS)}, not '{text}'")
    if kind == "drop-answer-to":
        try:
            register = registers.lookup(argument)
        except KeyError as problem:
            raise UsageError(f"--fault {text}: {problem.args[0]}") from None
        return f"fault {kind} 0x{register.address:04x}"
    return f"fault {kind} {parse_count(kind, argument, 1 if kind != 'stall-after' else 0)}"


def open_transport(options):
    if options["transport"] == "device":
        from .transport import DeviceTransport
        return DeviceTransport(options["serial"])
    setup = [f"video {video['port']} {video['folder'].resolve()} {video['start']} {video['loop']} "
             f"{video['enable_at']}" for video in options["video"]]
    setup += options["faults"]
    log = None
    if options["sim_log"]:
        log = pathlib.Path(options["sim_log"])
        log.mkdir(parents=True, exist_ok=True)
    return SimTransport(options["testbench"] or DEFAULT_TESTBENCH, setup, log, options["verbose"])


def command_parser(name):
    parser = argparse.ArgumentParser(prog=f"paff-host {name}")
    if name == "regs":
        actions = parser.add_subparsers(dest="action", required=True)
        read = actions.add_parser("read")
        read.add_argument("names", nargs="+", metavar="NAME|ADDRESS")
        write = actions.add_parser("write")
        write.add_argument("name", metavar="NAME|ADDRESS")
        write.add_argument("value")
        actions.add_parser("list")
    elif name == "capture":
        parser.add_argument("--out", required=True, type=pathlib.Path)
        parser.add_argument("--channels", default="0,1,2")
        parser.add_argument("--format", default="1920,1080", metavar="W,H")
        parser.add_argument("--edge", choices=("rising", "falling"), default="rising")
        parser.add_argument("--lane-enable-at", action="append", default=[], metavar="CH=CYCLES")
        until = parser.add_mutually_exclusive_group(required=True)
        until.add_argument("--pictures", type=int)
        until.add_argument("--cycles", type=int)
    elif name == "trace":
        parser.add_argument("--lane", type=int, choices=(0, 1, 2), required=True)
        parser.add_argument("--trigger", required=True)
        parser.add_argument("--position", type=int, default=0)
        parser.add_argument("--vcd", required=True, type=pathlib.Path)
        parser.add_argument("--wait-cycles", type=int, default=0)
        parser.add_argument("--start", metavar="W,H")
    elif name == "compare":
        parser.add_argument("--case", required=True, type=pathlib.Path)
        parser.add_argument("--capture", required=True, type=pathlib.Path)
        parser.add_argument("--channel", type=int, choices=(0, 1, 2))
        parser.add_argument("--release", type=int, choices=(1, 2))
        parser.add_argument("--model", type=pathlib.Path)
    return parser


def picture_size(option, text):
    try:
        width, height = (int(part) for part in text.split(","))
    except ValueError:
        raise UsageError(f"{option} takes W,H") from None
    if not (256 <= width <= 1920 and width % 128 == 0 and 64 <= height <= 1080 and height % 4 == 0):
        raise UsageError(f"{option} W,H takes W a multiple of 128 from 256 to 1920 and H a multiple of 4 "
                         "from 64 to 1080")
    return width, height


def capture_options(arguments):
    try:
        channels = sorted({int(text) for text in arguments.channels.split(",")})
    except ValueError:
        raise UsageError("--channels takes a list such as 0,1,2") from None
    if not channels or any(channel not in (0, 1, 2) for channel in channels):
        raise UsageError("--channels lists channels 0 to 2")
    width, height = picture_size("--format", arguments.format)
    enable_at = {}
    for text in arguments.lane_enable_at:
        channel, _, cycles = text.partition("=")
        if channel not in ("0", "1", "2") or int(channel) not in channels:
            raise UsageError(f"--lane-enable-at {text} names no selected channel")
        enable_at[int(channel)] = parse_count("--lane-enable-at", cycles)
    if (arguments.pictures or 0) < 0 or (arguments.cycles or 0) < 0:
        raise UsageError("--pictures and --cycles are counts")
    return channels, width, height, enable_at


def run_regs(link, arguments):
    failed = False
    if arguments.action == "read":
        for text in arguments.names:
            register = registers.lookup(text)
            answer = link.access(False, register)
            if answer.status == 1:
                say(f"{register.name} 0x{register.address:04X} 0x{answer.data:08X}")
            else:
                say(f"{register.name} 0x{register.address:04X} status {answer.status} "
                    f"({STATUS_TEXT.get(answer.status, 'unknown')})")
                failed = True
        return not failed
    register = registers.lookup(arguments.name)
    value = parse_count("VALUE", arguments.value)
    if value > 0xFFFFFFFF:
        raise UsageError("VALUE must fit 32 bits")
    answer = link.access(True, register, value)
    if answer is None:
        say(f"{register.name} 0x{register.address:04X} 0x{value:08X} answer lost")
        return True
    say(f"{register.name} 0x{register.address:04X} 0x{value:08X} status {answer.status} "
        f"({STATUS_TEXT.get(answer.status, 'unknown')})")
    return answer.status == 0


def list_registers():
    for register in registers.REGISTERS:
        fields = ", ".join(f"{field.name} {field.low + field.width - 1}:{field.low}" if field.width > 1 else
                           f"{field.name} {field.low}" for field in register.fields)
        line = f"{register.name} 0x{register.address:04X} {register.access} {registers.format_reset(register)}"
        if fields:
            line += f" fields {fields}"
        if register.action:
            line += f"; action, effect seen in {register.effect}"
        say(line)


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    try:
        options, command, rest = parse_globals(argv)
        arguments = command_parser(command).parse_args(rest)
        if command == "capture":
            capture_settings = capture_options(arguments)
        if command == "trace":
            parse_trigger(arguments.trigger)
            if not 0 <= arguments.position <= 8191:
                raise UsageError("--position must be 0 to 8191")
            trace_start = picture_size("--start", arguments.start) if arguments.start else None
        if command == "regs" and arguments.action != "list":
            for text in arguments.names if arguments.action == "read" else [arguments.name]:
                registers.lookup(text)
    except (UsageError, ValueError, KeyError) as problem:
        error(f"usage: {problem.args[0] if problem.args else problem}")
        return USAGE

    out = (lambda text: None) if options["quiet"] else say

    if command == "regs" and arguments.action == "list":
        list_registers()
        return PASSED
    if command == "compare":
        try:
            comparison = Comparison(arguments.case, arguments.capture, arguments.model, arguments.release, say)
            return PASSED if comparison.run(arguments.channel) else CHECK_FAILED
        except CompareError as problem:
            error(f"compare: {problem}")
            return USAGE

    try:
        transport = open_transport(options)
    except NoBridge as problem:
        error(f"no bridge: {problem}")
        return TRANSPORT
    except TransportError as problem:
        error(str(problem))
        return TRANSPORT

    link = Link(transport, options["timeout"], options["verbose"])
    try:
        # the simulated device starts from power-up, so every command but probe waits until the core domain
        # answers and the SDRAM is initialized
        if command != "probe" and transport.simulated:
            link.wait_ready(memory=True)
        if command == "probe":
            passed = Probe(link, say).run()
        elif command == "regs":
            passed = run_regs(link, arguments)
        elif command == "capture":
            channels, width, height, enable_at = capture_settings
            passed = Capture(link, arguments.out, channels, width, height, int(arguments.edge == "falling"),
                             enable_at, out).run(arguments.pictures, arguments.cycles)
        else:
            passed = Trace(link, arguments.lane, arguments.trigger, arguments.position, arguments.vcd,
                           arguments.wait_cycles, out, trace_start).run()
    except LinkFailure as problem:
        error(f"link: {problem}")
        return TRANSPORT
    except TransportError as problem:
        error(str(problem))
        return TRANSPORT
    except DeviceError as problem:
        error(str(problem))
        passed = False
    except UsageError as problem:
        error(f"usage: {problem}")
        return USAGE
    finally:
        try:
            transport.close()
        except TransportError:
            pass

    if getattr(transport, "model_errors", None):
        error(f"simulated device: {len(transport.model_errors)} model errors")
        passed = False
    if not passed:
        return CHECK_FAILED
    return LINK_ERRORS if link.errors else PASSED
