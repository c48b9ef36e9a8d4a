import ctypes
import ctypes.util

VENDOR = 0x0403
# FT232H, then channel A of an FT2232H, both with the synchronous 245 FIFO mode
PRODUCTS = (0x6014, 0x6010)
INTERFACE_A = 1
BITMODE_RESET = 0x00
BITMODE_SYNCFF = 0x40
SIO_RTS_CTS_HS = 0x1 << 8
LATENCY_MS = 2
CHUNK = 65536
READ_TIMEOUT_MS = 100


class FtdiError(Exception):
    pass


class _ContextStart(ctypes.Structure):
    # the leading members of struct ftdi_context, unchanged from libftdi1 1.0 to 1.5
    _fields_ = [("usb_ctx", ctypes.c_void_p), ("usb_dev", ctypes.c_void_p),
                ("usb_read_timeout", ctypes.c_int), ("usb_write_timeout", ctypes.c_int)]


def load():
    name = ctypes.util.find_library("ftdi1") or "libftdi1.so.2"
    try:
        library = ctypes.CDLL(name)
    except OSError as error:
        raise FtdiError(f"libftdi1 cannot be loaded ({error}), install the Debian package libftdi1-2") from None
    library.ftdi_new.restype = ctypes.c_void_p
    library.ftdi_free.argtypes = [ctypes.c_void_p]
    library.ftdi_get_error_string.restype = ctypes.c_char_p
    library.ftdi_get_error_string.argtypes = [ctypes.c_void_p]
    library.ftdi_set_interface.argtypes = [ctypes.c_void_p, ctypes.c_int]
    library.ftdi_usb_open_desc.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int, ctypes.c_char_p,
                                           ctypes.c_char_p]
    library.ftdi_usb_close.argtypes = [ctypes.c_void_p]
    library.ftdi_set_bitmode.argtypes = [ctypes.c_void_p, ctypes.c_ubyte, ctypes.c_ubyte]
    library.ftdi_set_latency_timer.argtypes = [ctypes.c_void_p, ctypes.c_ubyte]
    library.ftdi_setflowctrl.argtypes = [ctypes.c_void_p, ctypes.c_int]
    library.ftdi_read_data_set_chunksize.argtypes = [ctypes.c_void_p, ctypes.c_uint]
    library.ftdi_write_data_set_chunksize.argtypes = [ctypes.c_void_p, ctypes.c_uint]
    library.ftdi_read_data.argtypes = [ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int]
    library.ftdi_write_data.argtypes = [ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int]
    for purge in ("ftdi_tcioflush", "ftdi_usb_purge_buffers"):
        if hasattr(library, purge):
            getattr(library, purge).argtypes = [ctypes.c_void_p]
            library.purge = getattr(library, purge)
            break
    return library


class Bridge:
    def __init__(self, serial=None):
        self.library = load()
        self.context = self.library.ftdi_new()
        if not self.context:
            raise FtdiError("libftdi1 could not start libusb")
        self.opened = False
        try:
            self._open(serial)
        except FtdiError:
            self.close()
            raise
        self.buffer = ctypes.create_string_buffer(CHUNK)

    def _error(self, what, code):
        text = self.library.ftdi_get_error_string(self.context)
        return FtdiError(f"{what} failed ({code}: {text.decode(errors='replace') if text else 'no message'})")

    def _call(self, what, code):
        if code < 0:
            raise self._error(what, code)

    def _open(self, serial):
        self._call("ftdi_set_interface", self.library.ftdi_set_interface(self.context, INTERFACE_A))
        code = 0
        for product in PRODUCTS:
            code = self.library.ftdi_usb_open_desc(self.context, VENDOR, product, None,
                                                   serial.encode() if serial else None)
            if code == 0:
                break
        if code < 0:
            wanted = f"with serial {serial}" if serial else "of the FT232H class"
            raise self._error(f"opening the bridge {wanted}", code)
        self.opened = True
        _ContextStart.from_address(self.context).usb_read_timeout = READ_TIMEOUT_MS
        self._call("ftdi_set_bitmode reset", self.library.ftdi_set_bitmode(self.context, 0xFF, BITMODE_RESET))
        self._call("ftdi_set_bitmode sync FIFO", self.library.ftdi_set_bitmode(self.context, 0xFF, BITMODE_SYNCFF))
        self._call("ftdi_set_latency_timer", self.library.ftdi_set_latency_timer(self.context, LATENCY_MS))
        self._call("ftdi_setflowctrl", self.library.ftdi_setflowctrl(self.context, SIO_RTS_CTS_HS))
        self._call("ftdi_read_data_set_chunksize", self.library.ftdi_read_data_set_chunksize(self.context, CHUNK))
        self._call("ftdi_write_data_set_chunksize", self.library.ftdi_write_data_set_chunksize(self.context, CHUNK))
        if hasattr(self.library, "purge"):
            self._call("purging the bridge buffers", self.library.purge(self.context))

    def write(self, data):
        while data:
            block = ctypes.create_string_buffer(bytes(data), len(data))
            written = self.library.ftdi_write_data(self.context, block, len(data))
            if written <= 0:
                raise self._error("ftdi_write_data", written)
            data = data[written:]

    def read(self):
        count = self.library.ftdi_read_data(self.context, self.buffer, CHUNK)
        if count < 0:
            raise self._error("ftdi_read_data", count)
        return self.buffer.raw[:count]

    def close(self):
        if self.context:
            if self.opened:
                self.library.ftdi_set_bitmode(self.context, 0xFF, BITMODE_RESET)
                self.library.ftdi_usb_close(self.context)
            self.library.ftdi_free(self.context)
            self.context = None
