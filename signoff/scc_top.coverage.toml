kind = "block"
kit = "asap7"

[[coverage.exclude]]
module = "scc_counter_pipe"
text = ["if (!skid_hold) begin"]
reason = "The skid holds its event only when a command meets a full skid. It fills when an event meets a command and empties in the first cycle without an event for the partition. Commands reach a partition at most once in 32 cycles and a pipeline sends at most 31 events in any 32, so the skid is always empty again when the next command arrives."

[[coverage.exclude]]
module = "scc_secded_pkg"
text = ["function automatic int ones", "data_columns()", "for (int weight = 3", "for (int value = 0", "if (ones(CHECK_W'(value)) == weight", "row_masks()"]
reason = "ones, data_columns and row_masks are called only to compute the localparams COLUMN and ROW_MASK during elaboration, so no simulation cycle runs them. The two loops of row_masks stay listed, because their text is the same as that of the loops in check_of and corrected_of, which run on every access."
