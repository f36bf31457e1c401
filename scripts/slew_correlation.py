"""Side by side: each pin's transition on the flow's extraction and on sign-off's."""
import sys

def read(path):
    pins = {}
    with open(path) as table:
        for line in table:
            pin, slew = line.split("\t")
            pins[pin] = float(slew)
    return pins

flow, signoff = read(sys.argv[1]), read(sys.argv[2])
common = sorted(set(flow) & set(signoff), key=lambda pin: signoff[pin] - flow[pin], reverse=True)
if not common:
    sys.exit("slew correlation: no pin in both tables")
gaps = [signoff[pin] - flow[pin] for pin in common]
print(f"slew correlation: {len(common)} pins in both tables, {len(set(signoff) - set(flow))} over the floor in sign-off's alone")
print(f"slew correlation: sign-off less flow, worst {gaps[0]:+.2f} ps, mean {sum(gaps) / len(gaps):+.2f} ps, least {gaps[-1]:+.2f} ps")
for floor in (60, 65):
    high = [signoff[pin] - flow[pin] for pin in common if flow[pin] >= floor]
    if high:
        print(f"slew correlation: {len(high)} pins at {floor} ps or more in the flow, worst {max(high):+.2f} ps")
print(f"slew correlation: highest {max(flow.values()):.2f} ps in the flow, {max(signoff.values()):.2f} ps in sign-off")
for pin in common[:8]:
    print(f"slew correlation: {pin} flow {flow[pin]:.2f} sign-off {signoff[pin]:.2f} ps")
for pin in sorted(set(signoff) - set(flow), key=signoff.get, reverse=True)[:5]:
    print(f"slew correlation: {pin} sign-off alone {signoff[pin]:.2f} ps")
