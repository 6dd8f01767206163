import importlib

_MODULES = ("fixed", "coeffs", "capture", "lookup", "correct", "cascade", "trigger", "crc",
            "record", "host", "spurs", "response", "system")


def __getattr__(name):
    if name in _MODULES:
        return importlib.import_module(f"{__name__}.{name}")
    raise AttributeError(f"module {__name__!r} has no attribute {name!r}")
