import re
import tempfile
import pathlib
import unittest

from harness import HostTest, INTERFACE, register_tables, run_program

READ_LINE = re.compile(r"^(\S+) 0x([0-9A-Fa-f]+) 0x([0-9A-Fa-f]+)$")


def addresses_in(line):
    tokens = re.findall(r"0x([0-9A-Fa-f]+)", line) or re.findall(r"\b([0-9A-Fa-f]{4})\b", line)
    return {int(token, 16) for token in tokens}


def listing_misses(listing, registers):
    """Registers of the tables that no line of the listing names with its address."""
    misses = []
    lines = listing.splitlines()
    for address, (name, _, _) in sorted(registers.items()):
        pattern = re.compile(rf"(?<![\w.]){re.escape(name)}(?![\w.])")
        named = [line for line in lines if pattern.search(line)]
        if not named:
            misses.append(f"{name} is not listed")
        elif not any(address in addresses_in(pattern.sub(" ", line)) for line in named):
            misses.append(f"{name} is not listed at 0x{address:04X}: {named[0]!r}")
    return misses


class RegisterMapTest(HostTest):
    def test_regs_list_names_every_register_of_the_interface_tables(self):
        """regs list: every register of the interface document's tables, channel ones as CHn.NAME, with its address."""
        registers = register_tables()
        self.assertEqual(len(registers), 69, "register rows parsed from the interface document "
                         "(5 global, 7 memory, 17 a channel block times 3, 4 trace, 2 host link)")
        run = run_program("regs_list", ["regs", "list"], simulated=False, transport=[])
        self.assertExit(run, 0, "regs list")
        misses = listing_misses(run.stdout, registers)
        self.assertFalse(misses, "\n".join(misses[:20]) + f"\n{run.describe()}")

        # the same check must fail on a table with one changed address
        with tempfile.TemporaryDirectory() as scratch:
            changed = pathlib.Path(scratch) / "interface.rst"
            text = INTERFACE.read_text()
            self.assertIn("0x0004   ``SCRATCH``", text)
            changed.write_text(text.replace("0x0004   ``SCRATCH``", "0x0005   ``SCRATCH``"))
            planted = listing_misses(run.stdout, register_tables(changed))
            self.assertTrue(any("SCRATCH" in miss for miss in planted),
                            "the listing check passed a table with SCRATCH moved to 0x0005")

    def test_reset_values_read_as_the_interface_tables_give(self):
        """regs read after start-up: every register with a fixed reset value reads that value."""
        registers = {address: entry for address, entry in register_tables().items() if entry[2] is not None}
        names = [name for _, (name, _, _) in sorted(registers.items())]
        run = run_program("regs_reset", ["regs", "read"] + names)
        self.assertExit(run, 0, "plain reads")
        self.assertNoLinkErrors(run)
        seen = {}
        for line in run.stdout.splitlines():
            match = READ_LINE.match(line.strip())
            if match:
                seen[match.group(1)] = (int(match.group(2), 16), int(match.group(3), 16))
        wrong = []
        for address, (name, _, reset) in sorted(registers.items()):
            if name not in seen:
                wrong.append(f"{name}: no 'NAME 0xADDR 0xVALUE' line")
            elif seen[name] != (address, reset):
                wrong.append(f"{name}: 0x{seen[name][0]:04X} 0x{seen[name][1]:08X}, "
                             f"the table gives 0x{address:04X} 0x{reset:08X}")
        self.assertFalse(wrong, "\n".join(wrong) + f"\n{run.describe()}")


if __name__ == "__main__":
    unittest.main()
