// Merges one command into one record within the UPDATE cycle. Every valid
// range is compared with the fragment in parallel, which tells whether it lies
// before the fragment, touches it, shares bytes with it or lies after it.
// From those flags each output slot picks its own old range, a neighbour or
// the merged range with a one-hot select, so no comparison result has to pass
// through an adder or a shifter. The verdict fields describe the merged record
// even when a completion writes zeros back.
module fre_record_update
  import fre_pkg::*;
(
  input  logic [REC_W-1:0] record_in,
  input  logic [15:0]      first,
  input  logic [15:0]      end_offset,
  input  logic             last,
  output logic [REC_W-1:0] record_out,
  output logic [1:0]       code,
  output logic [1:0]       ranges,
  output logic [11:0]      fragments,
  output logic             last_out
);

  // record fields
  logic [2:0][15:0] range_start;
  logic [2:0][15:0] range_end;
  logic [15:0]      total;
  logic             record_last;
  logic             record_overlap;
  logic [1:0]       range_count;
  logic [11:0]      fragment_count;

  assign range_start[0] = record_in[15:0];
  assign range_end[0] = record_in[31:16];
  assign range_start[1] = record_in[47:32];
  assign range_end[1] = record_in[63:48];
  assign range_start[2] = record_in[79:64];
  assign range_end[2] = record_in[95:80];
  assign total = record_in[REC_TOTAL_LSB +: 16];
  assign record_last = record_in[REC_LAST_BIT];
  assign record_overlap = record_in[REC_OVERLAP_BIT];
  assign range_count = record_in[REC_RANGES_LSB +: 2];
  assign fragment_count = record_in[REC_FRAGMENTS_LSB +: 12];

  // command alone
  // The command comes straight from the issue register, long before a record
  // read from the macro, so these checks are computed here and not in ISSUE.
  logic empty;
  logic first_zero;

  assign empty = end_offset <= first;
  assign first_zero = first == 16'd0;

  logic [2:0] range_valid;

  assign range_valid[0] = range_count != 2'd0;
  assign range_valid[1] = range_count[1];
  assign range_valid[2] = range_count == 2'd3;

  // place of each range against the fragment
  logic [2:0] below;
  logic [2:0] touch_left;
  logic [2:0] touch_right;
  logic [2:0] above;
  logic [2:0] shares;
  logic [2:0] end_at_total;

  for (genvar i = 0; i < 3; i++) begin : g_range
    assign below[i] = range_valid[i] & (range_end[i] < first);
    assign touch_left[i] = range_valid[i] & (range_end[i] == first);
    assign touch_right[i] = range_valid[i] & (range_start[i] == end_offset);
    assign above[i] = range_valid[i] & (range_start[i] >= end_offset);
    assign shares[i] = range_valid[i] & (range_end[i] > first) & (range_start[i] < end_offset);
    assign end_at_total[i] = range_end[i] == total;
  end

  // rule 1
  // A short last fragment is found as a valid range at or after its end.
  // Without shared bytes this equals end below the end of the highest range
  // and needs no select of that range.
  logic past_total;
  logic short_last;
  logic overlap;

  assign past_total = record_last & (last | (end_offset > total));
  assign short_last = last & (|above);
  assign overlap = empty | (|shares) | past_total | short_last;

  // rule 2
  logic left_any;
  logic right_any;
  logic touch_none;
  logic touch_one;
  logic touch_two;
  logic no_room;
  logic [1:0] merged_count;

  assign left_any = |touch_left;
  assign right_any = |touch_right;
  assign touch_none = !left_any & !right_any;
  assign touch_one = left_any ^ right_any;
  assign touch_two = left_any & right_any;
  assign no_room = range_valid[2] & touch_none;
  assign merged_count = range_count + {1'b0, touch_none} - {1'b0, touch_two};

  // rule 4
  // A single merged range always sits in slot 0, so its start is either
  // first or the start of range 0.
  logic single_range;
  logic starts_at_zero;
  logic ends_at_total;
  logic fills_total;

  assign starts_at_zero = touch_left[0] ? (range_start[0] == 16'd0) : first_zero;
  assign ends_at_total = right_any ? (|(touch_right & end_at_total)) : (last | (end_offset == total));
  assign single_range = ((range_count == 2'd0) & touch_none)
                      | ((range_count == 2'd1) & touch_one)
                      | ((range_count == 2'd2) & touch_two);
  assign fills_total = (record_last | last) & single_range & starts_at_zero & ends_at_total;

  // outcome
  logic keep;
  logic complete;
  logic accept;

  assign keep = overlap | no_room;
  assign complete = !overlap & fills_total;
  assign accept = !keep & !fills_total;

  // slot sources
  // Slot j holds the merged range when ranges 0..j-1 lie before the
  // fragment and range j does not. Slots behind it take the old range one
  // below, their own or the one above for 0, 1 or 2 touched ranges.
  logic [2:0] merged_here;
  logic [2:0] behind;

  assign merged_here[0] = !below[0];
  assign merged_here[1] = below[0] & !below[1];
  assign merged_here[2] = below[1] & !below[2];
  assign behind[0] = 1'b0;
  assign behind[1] = !below[0];
  assign behind[2] = !below[1];

  logic [4:0][15:0] start_padded;
  logic [4:0][15:0] end_padded;

  assign start_padded = {16'd0, range_start, 16'd0};
  assign end_padded = {16'd0, range_end, 16'd0};

  logic [2:0] start_own;
  logic [2:0] start_lower;
  logic [2:0] start_upper;
  logic [2:0] start_first;
  logic [2:0] end_own;
  logic [2:0] end_lower;
  logic [2:0] end_upper;
  logic [2:0] end_fragment;
  logic [2:0][15:0] slot_start;
  logic [2:0][15:0] slot_end;

  for (genvar j = 0; j < 3; j++) begin : g_slot
    assign start_own[j] = keep | (accept & (below[j] | (behind[j] & touch_one) | (merged_here[j] & touch_left[j])));
    assign start_lower[j] = accept & behind[j] & touch_none;
    assign start_upper[j] = accept & behind[j] & touch_two;
    assign start_first[j] = accept & merged_here[j] & !left_any;

    assign end_own[j] = keep | (accept & (below[j] | (behind[j] & touch_one) | (merged_here[j] & touch_right[j])));
    assign end_lower[j] = start_lower[j];
    assign end_upper[j] = accept & ((behind[j] & touch_two) | (merged_here[j] & touch_left[j] & right_any));
    assign end_fragment[j] = accept & merged_here[j] & !right_any;

    assign slot_start[j] = ({16{start_own[j]}} & start_padded[j + 1])
                         | ({16{start_lower[j]}} & start_padded[j])
                         | ({16{start_upper[j]}} & start_padded[j + 2])
                         | ({16{start_first[j]}} & first);
    assign slot_end[j] = ({16{end_own[j]}} & end_padded[j + 1])
                       | ({16{end_lower[j]}} & end_padded[j])
                       | ({16{end_upper[j]}} & end_padded[j + 2])
                       | ({16{end_fragment[j]}} & end_offset);
  end

  // remaining fields
  logic [11:0] fragment_next;

  assign fragment_next = (&fragment_count) ? fragment_count : fragment_count + 12'd1;

  assign record_out[15:0] = slot_start[0];
  assign record_out[31:16] = slot_end[0];
  assign record_out[47:32] = slot_start[1];
  assign record_out[63:48] = slot_end[1];
  assign record_out[79:64] = slot_start[2];
  assign record_out[95:80] = slot_end[2];
  assign record_out[REC_TOTAL_LSB +: 16] = ({16{keep | (accept & !last)}} & total) | ({16{accept & last}} & end_offset);
  assign record_out[REC_LAST_BIT] = (record_last & !complete) | (accept & last);
  assign record_out[REC_OVERLAP_BIT] = overlap | (record_overlap & !complete);
  assign record_out[REC_RANGES_LSB +: 2] = ({2{keep}} & range_count) | ({2{accept}} & merged_count);
  assign record_out[REC_FRAGMENTS_LSB +: 12] = ({12{keep}} & fragment_count) | ({12{accept}} & fragment_next);

  // verdict fields
  assign code[0] = overlap | complete;
  assign code[1] = !overlap & (no_room | fills_total);
  assign ranges = keep ? range_count : merged_count;
  assign fragments = keep ? fragment_count : fragment_next;
  assign last_out = record_last | (!keep & last);

endmodule
