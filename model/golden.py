import argparse
import math
import pathlib
import random
import sys

import mbf_model as mbf

COMMAND = "python3 model/golden.py"
LINE_LEN = 63
CORR_SHIFT = 1
A_FIRST_FRAME = 48
SATURATION_FRAMES = range(60, 84)


def lane_frames(count, rng):
    frames = []
    for n in range(count):
        frame = []
        for t in range(mbf.TILES):
            words = []
            for b in range(mbf.BEATS):
                samples = []
                for e in (2 * b, 2 * b + 1):
                    if n in SATURATION_FRAMES:
                        sign = mbf.CODE_A[7 - (n % 8)] * (1 if t % 2 else -1)
                        value = 2047 if sign > 0 else -2048
                    else:
                        echo = 1400 * math.exp(-n / 90) * math.sin(0.9 * n + 0.35 * e + t)
                        value = round(echo + rng.gauss(0, 120))
                    samples.append(max(-2048, min(2047, value)) & 0xFFF)
                words.append(samples[0] | (samples[1] << 12))
            frame.append(words)
        frames.append(frame)
    return frames


def scenario(uplink_latency, strobe_lead, seed):
    rng = random.Random(seed)
    downlink = {}
    cycle = 0

    def send(bytes_, gap=0):
        nonlocal cycle
        for byte in bytes_:
            downlink[cycle] = (byte, False)
            cycle += 1 + gap

    def strobe_at(when):
        byte, _ = downlink.get(when, (None, False))
        downlink[when] = (byte, True)

    def strobe_for(frame):
        return mbf.strobe_cycles(frame, strobe_lead)[7 - lead]

    send(mbf.write_packet(0x00, LINE_LEN))
    send(mbf.write_packet(0x01, 0xFFFC | CORR_SHIFT))
    coefficients = {}
    for t in range(mbf.TILES):
        for k in range(mbf.BEAMS):
            values = [rng.randrange(128), rng.randrange(64), rng.randrange(64), rng.randrange(64)]
            coefficients[t, k] = values
            for field, value in enumerate(values):
                send(mbf.write_packet(mbf.register_address(t, k, field), value | (rng.randrange(256) << 8)))
    send(mbf.setup_packet(mbf.ROLE_A))

    # both firings take the same place in their frames' strobe cycles, so that they are coherent
    lead = rng.randrange(8)
    a_strobe = strobe_for(A_FIRST_FRAME)
    assert cycle < a_strobe - 2, "configuration runs into the A strobe"
    strobe_at(a_strobe)

    cycle = a_strobe + 40
    send([0x3C, 0x00])
    send(mbf.write_packet(0x47, 0x0001))
    send(mbf.packet(0x01, [0x00, 0x00, 0x10], check=0x55))
    strobe_at(cycle + 5)
    cycle += 20
    send(mbf.write_packet(mbf.register_address(1, 0, 1), coefficients[1, 0][1] ^ 0x21))
    send(mbf.write_packet(mbf.register_address(2, 1, 0), 0x7F))
    send(mbf.setup_packet(mbf.ROLE_B), gap=31)

    a_status = 8 * (A_FIRST_FRAME + LINE_LEN + 1) + uplink_latency
    b_first_frame = -(-(a_status + 2 + strobe_lead) // 8) + 2
    b_strobe = strobe_for(b_first_frame)
    assert cycle < b_strobe and b_strobe > a_status
    strobe_at(b_strobe)
    b_status = 8 * (b_first_frame + LINE_LEN + 1) + uplink_latency
    frame_count = b_first_frame + LINE_LEN + 2 + uplink_latency // 8 + 2
    return lane_frames(frame_count, rng), downlink, b_status + 8


def write_hex(path, width, values):
    digits = (width + 3) // 4
    with open(path, "w") as out:
        out.write(f"// made by {COMMAND}, from the reference model; do not edit\n")
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def generate(folder, uplink_latency, strobe_lead, seed):
    frames, downlink, last_cycle = scenario(uplink_latency, strobe_lead, seed)
    cluster = mbf.Cluster(uplink_latency, strobe_lead)
    uplink = cluster.run(frames, downlink, last_cycle, lines_before=1)
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "params.hex", 32, [len(frames), len(downlink), len(uplink), uplink_latency,
                                          strobe_lead, last_cycle, 1])
    write_hex(folder / "lanes.hex", 24, [word for frame in frames for tile in frame for word in tile])
    events = []
    for when in sorted(downlink):
        byte, strobe = downlink[when]
        events.append((when << 12) | (int(strobe) << 9) | (int(byte is not None) << 8) | (byte or 0))
    write_hex(folder / "downlink.hex", 32, events)
    write_hex(folder / "uplink.hex", 64, [(when << 32) | word for when, word in uplink])
    return uplink


def main():
    parser = argparse.ArgumentParser(description="Write the golden case of the cluster bench.")
    parser.add_argument("--out", default="tests/cases/golden")
    parser.add_argument("--uplink-latency", type=int, required=True)
    parser.add_argument("--strobe-lead", type=int, required=True)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    if args.check:
        scratch = pathlib.Path(f"/tmp/golden_check_{args.seed}")
        generate(scratch, args.uplink_latency, args.strobe_lead, args.seed)
        stale = [name for name in ("params.hex", "lanes.hex", "downlink.hex", "uplink.hex")
                 if (scratch / name).read_text() != (folder / name).read_text()]
        if stale:
            print(f"golden case differs from the model: {', '.join(stale)}")
            return 1
        print("golden case matches the model")
        return 0
    uplink = generate(folder, args.uplink_latency, args.strobe_lead, args.seed)
    print(f"{len(uplink)} uplink words written to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
