#!/usr/bin/env python3
"""Write the intermediate values of one test case as text, for debugging the RTL units.

usage: dump.py NAME [FOLDER]     (FOLDER defaults to /var/cache/e5_acq/model_dump/NAME)
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files
import e5_model as model

# Blocks whose transforms are also written stage by stage
STAGE_BLOCKS = (0, 1)


def field_word(value):
    """Two 12-bit parts sign-extended into the 16-bit fields of a 32-bit macro word."""
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("# " + header + "\n")
        for row in rows:
            handle.write(" ".join(str(item) for item in row) + "\n")


def write_stages(path, frames):
    with open(path, "w") as handle:
        handle.write("# frame step index re im\n")
        for frame_name, stages in frames:
            for step, values in stages:
                label = step.replace(" ", "_")
                for index, (re, im) in enumerate(values):
                    handle.write(f"{frame_name} {label} {index} {re} {im}\n")


def stage_trace(values, size, inverse=False):
    stages = [("input", list(values))]
    if inverse:
        values = [model.conj(value) for value in values]
        stages.append(("conjugated input", list(values)))
    output = model.transform(values, size, stages=stages)
    if inverse:
        stages.append(("conjugated output", [model.conj(value) for value in output]))
    return stages


def dump_record(folder, engine):
    rows = []
    for g, word in enumerate(engine.record):
        macro, address = model.record_address(g)
        rows.append((g, g // 16, g % 16, macro, address, f"{word:016X}"))
    write_table(os.path.join(folder, "record.txt"), "word block index macro address data",
                rows)


def dump_replica(folder, replica, engine):
    frame = [(128 * i_part, 128 * q_part) for i_part, q_part in replica]
    rows = [(j, i_part, q_part, 128 * i_part, 128 * q_part)
            for j, (i_part, q_part) in enumerate(replica)]
    write_table(os.path.join(folder, "replica_input.txt"), "sample i q frame_re frame_im",
                rows)
    rows = []
    for p, value in enumerate(engine.stored_replica):
        rows.append((p, model.bitrev(p, 8), value[0], value[1], f"{field_word(value):08X}"))
    write_table(os.path.join(folder, "replica_spectrum.txt"),
                "address(position) bin re im word (conjugated)", rows)
    write_stages(os.path.join(folder, "replica_stages.txt"),
                 [("replica", stage_trace(frame, model.FRAME))])


def dump_pass(folder, engine, kind):
    os.makedirs(folder, exist_ok=True)
    dump = engine.dump
    rows = []
    for b, parameters in enumerate(dump["parameters"]):
        rows.append((b, parameters["tagmod"], f"{parameters['phase']:08X}",
                     f"{parameters['freq']:08X}", f"{parameters['drift']:08X}",
                     parameters["d"], parameters["mu0"], parameters["base"],
                     f"{parameters['chirp']:08X}"))
    write_table(os.path.join(folder, "parameters.txt"),
                "block tagmod phase freq drift d mu0 base chirp", rows)

    resampler = []
    forward_rows = []
    product_rows = []
    inverse_rows = []
    frames = []
    for b, block in enumerate(dump["blocks"]):
        for n, detail in enumerate(block["resampler"]):
            resampler.append((b, n, detail["k"], detail["mu"], detail["y"][0], detail["y"][1],
                              detail["t"], detail["x"][0], detail["x"][1]))
        for p, value in enumerate(block["forward"]):
            forward_rows.append((b, p, model.bitrev(p, 8), value[0], value[1]))
        for p, value in enumerate(block["products"]):
            product_rows.append((b, p, model.bitrev(p, 8), model.product_write_address(b, p),
                                 value[0], value[1], f"{field_word(value):08X}"))
        for p, value in enumerate(block["inverse"]):
            lag = model.lag_of_position(p)
            inverse_rows.append((b, p, lag, "valid" if lag <= model.MAX_LAG else "-",
                                 value[0], value[1], model.power(value)))
        if b in STAGE_BLOCKS:
            frame = block["resampler"]
            inputs = [detail["x"] for detail in frame] + [(0, 0)] * model.BLOCK_SAMPLES
            frames.append((f"forward{b}", stage_trace(inputs, model.FRAME)))
            frames.append((f"inverse{b}", stage_trace(model.inverse_input(b, block["products"]),
                                                      model.FRAME, inverse=True)))

    write_table(os.path.join(folder, "resampler.txt"),
                "block n k mu y_re y_im t x_re x_im", resampler)
    write_table(os.path.join(folder, "forward.txt"), "block position bin re im", forward_rows)
    write_table(os.path.join(folder, "products.txt"),
                "block position bin write_address re im word", product_rows)
    write_table(os.path.join(folder, "inverse.txt"), "block position lag valid re im power",
                inverse_rows)

    if kind == "zoom":
        bank_rows = []
        input_rows = []
        output_rows = []
        for c in range(model.CANDIDATES):
            for b in range(model.BLOCKS):
                value = dump["zoom_bank"][c][b]
                lag = dump["zoom_lags"][c][b]
                bank_rows.append((c, b, (c << 6) | b, "-" if lag is None else lag,
                                  value[0], value[1], f"{field_word(value):08X}"))
                zoom_input = dump["zoom_inputs"][c][b]
                input_rows.append((c, b, zoom_input[0], zoom_input[1]))
            for p, value in enumerate(dump["zoom_outputs"][c]):
                output_rows.append((c, p, model.bitrev(p, 6), value[0], value[1],
                                    model.power(value)))
            frames.append((f"zoom{c}", stage_trace(dump["zoom_inputs"][c], model.ZOOM_FRAME)))
        write_table(os.path.join(folder, "zoom_bank.txt"),
                    "candidate block address lag re im word", bank_rows)
        write_table(os.path.join(folder, "zoom_inputs.txt"),
                    "candidate block re im (after sign and dechirp)", input_rows)
        write_table(os.path.join(folder, "zoom_outputs.txt"),
                    "candidate position bin re im power", output_rows)

    write_stages(os.path.join(folder, "stages.txt"), frames)

    rows = []
    for word in engine.words:
        fields = model.unpack_candidate(word)
        rows.append([f"{word:018X}"] + [fields[name] for name in fields])
    write_table(os.path.join(folder, "candidates.txt"),
                "word " + " ".join(model.unpack_candidate(0)), rows)


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__.strip())
    name = sys.argv[1]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    case = case_files.read_case(os.path.join(root, "tests", "cases", name))
    folder = sys.argv[2] if len(sys.argv) == 3 else os.path.join(
        "/var/cache/e5_acq/model_dump", name)
    os.makedirs(folder, exist_ok=True)

    engine = model.Engine(trace=True)
    for address, data in case["registers"]:
        engine.write(address, data)
    engine.capture_record(case["record"])
    engine.load_replica(case["replica"])
    dump_record(folder, engine)
    dump_replica(folder, case["replica"], engine)

    engine.words = engine.search()
    if engine.words != case["search"]:
        print("warning: search words differ from search.hex")
    dump_pass(os.path.join(folder, "search"), engine, "search")

    if case["zoom_registers"] is not None:
        for address, data in case["zoom_registers"]:
            engine.write(address, data)
        engine.words = engine.zoom()
        if engine.words != case["zoom"]:
            print("warning: zoom words differ from zoom.hex")
        dump_pass(os.path.join(folder, "zoom"), engine, "zoom")
    print(f"wrote {folder}")


if __name__ == "__main__":
    main()
