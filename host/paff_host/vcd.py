from .decode import TRACE_FIELDS

# one VCD time unit is one core cycle, the spacing of trace samples
TIMESCALE = "20 ns"


def _identifier(index):
    text = ""
    index += 1
    while index:
        index, digit = divmod(index - 1, 94)
        text += chr(33 + digit)
    return text


def _value(width, value, identifier):
    if width == 1:
        return f"{value}{identifier}"
    return f"b{value:b} {identifier}"


def write_vcd(path, dump, comment=""):
    signals = [(name, width, _identifier(n)) for n, (name, _, width) in enumerate(TRACE_FIELDS)]
    trigger = _identifier(len(signals))
    with open(path, "w") as out:
        if comment:
            out.write(f"$comment {comment} $end\n")
        out.write(f"$timescale {TIMESCALE} $end\n")
        out.write(f"$scope module lane{dump.lane} $end\n")
        for name, width, identifier in signals:
            out.write(f"$var wire {width} {identifier} {name} $end\n")
        out.write(f"$var wire 1 {trigger} trigger $end\n")
        out.write("$upscope $end\n$enddefinitions $end\n")

        previous = {}
        for index, sample in enumerate(dump.samples):
            changes = [_value(width, sample[name], identifier) for name, width, identifier in signals
                       if previous.get(name) != sample[name]]
            marked = index == dump.trigger_index
            if index == 0 or marked or index == dump.trigger_index + 1:
                changes.append(f"{int(marked)}{trigger}")
            if changes:
                out.write(f"#{index}\n" + "\n".join(changes) + "\n")
            previous = sample
        out.write(f"#{len(dump.samples)}\n")
