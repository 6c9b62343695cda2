# Clock targets of the units that have more than the core clock. Each is a
# third above its full-size clock, and --freq sets every other clock to 67 MHz.
targets = {"clk_link": 133.0}

for name, frequency in targets.items():
    if name in ctx.nets:
        print(f"clocks: {name} at {frequency:.0f} MHz")
        ctx.addClock(name, frequency)
