"""Clock of a register pin, traced back through buffers and clock gates to the clock port."""


def clock_of(inst, pin="CLK"):
    iterm = inst.findITerm(pin)
    net = iterm.getNet() if iterm is not None else None
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((item for item in net.getITerms() if item.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        master = source.getMaster().getName()
        if master.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "CLKBUF", "HB")):
            net = source.findITerm("A").getNet()
        else:
            return None
    return None
