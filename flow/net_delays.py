# run by nextpnr-ecp5 --run on a routed netlist: the routed delay of every net
# to each sink, in ps, written to the file that NET_DELAYS names
import os

with open(os.environ["NET_DELAYS"], "w") as out:
    for name, net in ctx.nets:
        for user in net.users:
            delay = ctx.getNetinfoRouteDelay(net, user)
            out.write(f"{name}\t{user.cell.name}\t{user.port}\t{delay}\n")
