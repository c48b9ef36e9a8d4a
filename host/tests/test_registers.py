import pathlib
import subprocess
import sys
import tempfile
import unittest

HOST = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(HOST))

from paff_host import registers  # noqa: E402

TOOL = HOST.parent / "tools" / "register_map.py"


def table(rows, first):
    widths = (7, 24, 6, 11, 20)
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(text.ljust(width) for text, width in zip((first, "Name", "Access", "Reset",
                                                                          "Fields"), widths)), border]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines.append(" " * 60 + "continuation of the fields")
    return "\n".join(lines + [border, ""])


def document(change=None):
    """An interface document with the tables rendered from registers.py, optionally with one row changed."""
    def reset(register):
        return "live" if register.reset == "live" else f"0x{register.reset:08X}"

    global_rows = [(f"0x{r.address:04X}", f"``{r.name}``", r.access, reset(r), "bits")
                   for r in registers.REGISTERS if r.channel < 0]
    channel_rows = [(f"0x{r.address - registers.CHANNEL_BASE:02X}", f"``{r.name[4:]}``", r.access, reset(r), "b")
                    for r in registers.REGISTERS if r.channel == 0]
    if change:
        change(global_rows, channel_rows)
    return ("Registers\n---------\n\n" + table(global_rows, "Address") +
            "\nChannel ``c`` (0 to 2) has its block at ``0x0100 + 0x40 c``.\n\n" + table(channel_rows, "Offset"))


class Map(unittest.TestCase):
    def test_channel_blocks(self):
        self.assertEqual(registers.BY_NAME["CH1.PORT_FORMAT"].address, 0x0141)
        self.assertEqual(registers.BY_NAME["CH2.RECORD_COUNT"].address, 0x0191)
        self.assertEqual(len([r for r in registers.REGISTERS if r.channel == 0]), 17)

    def test_actions_name_their_effect(self):
        for register in registers.REGISTERS:
            if register.action:
                self.assertIn(register.effect, registers.BY_NAME, register.name)
            self.assertFalse(register.plain and register.action)
        self.assertFalse(registers.BY_NAME["CH0.SETTINGS_COMMIT"].plain)
        self.assertTrue(registers.BY_NAME["SCRATCH"].plain)
        self.assertTrue(registers.is_action(registers.BY_NAME["TRACE_CONTROL"], 1))
        self.assertFalse(registers.is_action(registers.BY_NAME["TRACE_CONTROL"], 0x10))

    def test_lookup(self):
        self.assertEqual(registers.lookup("ch0.ring_status").address, 0x0106)
        self.assertEqual(registers.lookup("0x0106").name, "CH0.RING_STATUS")
        self.assertEqual(registers.lookup("0x0107").access, "?")
        with self.assertRaises(KeyError):
            registers.lookup("NO_SUCH")

    def test_edge_bit(self):
        field = registers.BY_NAME["CH0.PORT_FORMAT"].field("edge")
        self.assertEqual(field.put(1, 0x021C0780), 0x821C0780)


class Check(unittest.TestCase):
    def run_check(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "interface.rst"
            path.write_text(text)
            return subprocess.run([sys.executable, str(TOOL), "--check", str(path)], capture_output=True, text=True)

    def test_rendered_tables_agree(self):
        result = self.run_check(document())
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_each_kind_of_difference_fails(self):
        def address(rows, _):
            rows[2] = ("0x0005",) + rows[2][1:]

        def reset(_, rows):
            rows[1] = rows[1][:3] + ("0x021C0781",) + rows[1][4:]

        def access(rows, _):
            rows[4] = rows[4][:2] + ("RO",) + rows[4][3:]

        def name(_, rows):
            rows[0] = (rows[0][0], "``PORT_CTRL``") + rows[0][2:]

        for change, says in ((address, "0x0005"), (reset, "reset"), (access, "access"), (name, "PORT_CTRL")):
            result = self.run_check(document(change))
            self.assertEqual(result.returncode, 1, change.__name__)
            self.assertIn(says, result.stdout)

    def test_no_table_fails(self):
        self.assertEqual(self.run_check("Registers\n---------\n\nnone\n").returncode, 1)


if __name__ == "__main__":
    unittest.main()
