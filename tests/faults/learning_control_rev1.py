import sys

# The learning control of release 1.1 planted back into the sequencer
SEQUENCER = "rtl/pyr_seq.sv"
EDITS = {
    "freeze": [("end else if (!learn_en || (freeze && (state_q == CAPTURE_ARMED))) begin",
                "end else if (!learn_en) begin")],
    "learn_en": [("if ((last_code_q == 2'd0) && learn_en) begin", "if (last_code_q == 2'd0) begin"),
                 ("if ((band_count_inc >= nframes_q) && learn_en) begin", "if (band_count_inc >= nframes_q) begin"),
                 ("if ((band_q == LAST_BAND) && norm_en && learn_en) begin",
                  "if ((band_q == LAST_BAND) && norm_en) begin")],
}

fault = sys.argv[1]
with open(SEQUENCER) as handle:
    text = handle.read()
for old, new in EDITS[fault]:
    if text.count(old) != 1:
        sys.exit(f"{SEQUENCER}: the line '{old}' is not there once")
    text = text.replace(old, new)
with open(SEQUENCER, "w") as handle:
    handle.write(text)
print(f"{SEQUENCER}: {len(EDITS[fault])} lines of release 1.1 for {fault}")
