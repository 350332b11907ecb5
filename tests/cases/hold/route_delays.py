# Routed delay of every arc into the hold test registers and LUTs

# print one line per arc, for nextpnr-ecp5 --post-route
for name, net in ctx.nets:
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        print(f"route_delay {name} -> {user.cell.name}.{user.port} {delay:.3f} ns")
