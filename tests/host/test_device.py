import re
import unittest

from harness import CASES, HostTest, run_program

NO_BRIDGE = re.compile(r"^paff-host: no bridge: \S.*$")


class DeviceTransportTest(HostTest):
    needs_testbench = False

    def check_no_bridge(self, name, transport):
        run = run_program(name, ["probe"], simulated=False, transport=transport, wall_limit=120)
        self.assertExit(run, 3, "no bridge is a transport failure")
        lines = [line for line in run.stderr.splitlines() if line.strip()]
        self.assertEqual(len(lines), 1, f"stderr must be one line\n{run.describe()}")
        self.assertRegex(lines[0], NO_BRIDGE)
        self.assertNotRegex(run.stdout, r"(?m)^PASS ", "probe steps passed without a device")

    def test_default_transport_without_a_bridge(self):
        """No transport option is --device: exit 3 and one 'paff-host: no bridge: <reason>' line."""
        self.check_no_bridge("device_default", [])

    def test_device_option_without_a_bridge(self):
        """--device and --device SERIAL: exit 3 and one 'paff-host: no bridge: <reason>' line."""
        self.check_no_bridge("device_plain", ["--device"])
        self.check_no_bridge("device_serial", ["--device", "FT0000A1"])

    def test_simulated_device_option_with_the_device_is_a_usage_error(self):
        """--video with --device: exit 2, a usage error."""
        run = run_program("device_video", ["probe"], simulated=False,
                          transport=["--device", "--video", f"0={CASES / 'vertical_256x64'}"], wall_limit=120)
        self.assertExit(run, 2, "--video is an option of the simulated device only")


if __name__ == "__main__":
    unittest.main()
