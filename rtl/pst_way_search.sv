module pst_way_search (
  input  logic [119:0] lines,
  output logic [2:0]   set,
  output logic [3:0]   way,
  output logic [119:0] remainder,
  output logic         single
);

  localparam int SETS = 8;
  localparam int WAYS = 15;

  function automatic logic [WAYS-1:0] first_way(input logic [WAYS-1:0] bits);
    logic [WAYS-1:0] result;
    logic            seen;
    seen = 1'b0;
    for (int i = 0; i < WAYS; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  function automatic logic [SETS-1:0] first_set(input logic [SETS-1:0] bits);
    logic [SETS-1:0] result;
    logic            seen;
    seen = 1'b0;
    for (int i = 0; i < SETS; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  logic [WAYS-1:0] way_pick [SETS];
  logic [SETS-1:0] set_any;
  logic [SETS-1:0] set_more;
  logic [SETS-1:0] set_pick;
  logic [3:0]      way_index [SETS];

  // lowest way of every set, and whether it is the only line
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      set_any[s] = |lines[s*WAYS +: WAYS];
      way_pick[s] = first_way(lines[s*WAYS +: WAYS]);
      set_more[s] = |(lines[s*WAYS +: WAYS] & ~way_pick[s]);
      way_index[s] = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (way_pick[s][w]) begin
          way_index[s] = way_index[s] | 4'(w);
        end
      end
    end
  end

  assign set_pick = first_set(set_any);
  assign single = (|set_any) & ~(|set_more) & ~(|(set_any & ~set_pick));

  // chosen line and what is left of the pair
  always_comb begin
    set = '0;
    way = '0;
    for (int s = 0; s < SETS; s++) begin
      remainder[s*WAYS +: WAYS] = lines[s*WAYS +: WAYS] & ~(way_pick[s] & {WAYS{set_pick[s]}});
      if (set_pick[s]) begin
        set = set | 3'(s);
        way = way | way_index[s];
      end
    end
  end

endmodule
