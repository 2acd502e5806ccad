# ============================================================================
# power_up_commands.py : no command taken while the core is held at power-up
# ============================================================================

from common import *
from atbara_ref.aborts import *


def build(case):
    aborts = Aborts(case)
    aborts.power_up_checks()
    start(case)

    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, 1))
        case.region(16 + port, (port + 1) << 32, PAGE, 0x100 + port, root)
        case.write(port, ((16 + port) << 12) | (0x100 + port), ((port + 1) << 32) + 0x10, 300)
    aborts.wait_settled()

    for port in range(PORTS):
        case.dump_page(data_pages(port, 1)[0])
