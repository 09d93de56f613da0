# =============================================================================
# registers.py  Register map of the AXI4-Lite slave
# =============================================================================

ID = 0x000
CTRL = 0x004
STATUS = 0x008
PIXELS = 0x00C
TX_PERIOD = 0x010
PHASE_STEP = 0x014
DESC_COUNT = 0x018
PAIR_COUNT = 0x01C
OUT_SHIFT = 0x020

# config registers: address, name, width mask, reset value
CONFIG = {
    CTRL:       ("CTRL",       0x1,    0x000),
    PIXELS:     ("PIXELS",     0x7FF,  0x100),
    TX_PERIOD:  ("TX_PERIOD",  0xFFFF, 0x140),
    PHASE_STEP: ("PHASE_STEP", 0xFFFF, 0x000),
    OUT_SHIFT:  ("OUT_SHIFT",  0x3,    0x000),
}

NAMES = {
    ID: "ID", CTRL: "CTRL", STATUS: "STATUS", PIXELS: "PIXELS",
    TX_PERIOD: "TX_PERIOD", PHASE_STEP: "PHASE_STEP",
    DESC_COUNT: "DESC_COUNT", PAIR_COUNT: "PAIR_COUNT",
    OUT_SHIFT: "OUT_SHIFT",
}

# STATUS bits
UNDERRUN = 0
BURST = 1
CLAMP = 2
ALIGN = 3
SATURATE = 4
RUNNING = 8
CORE_RESET = 9
STICKY_BITS = (UNDERRUN, BURST, CLAMP, ALIGN, SATURATE)
STICKY_MASK = 0x1F


def name(address):
    return NAMES.get(address, "0x%03x" % address)
