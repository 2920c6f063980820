module pst_pair_search (
  input  logic [127:0] preferred,
  input  logic [127:0] eligible,
  input  logic         enable,
  output logic         found,
  output logic [6:0]   row,
  output logic [127:0] pick
);

  localparam int GROUPS = 16;
  localparam int MEMBERS = 8;

  function automatic logic [MEMBERS-1:0] first_member(input logic [MEMBERS-1:0] bits);
    logic [MEMBERS-1:0] result;
    logic               seen;
    seen = 1'b0;
    for (int i = 0; i < MEMBERS; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  function automatic logic [2*GROUPS-1:0] first_group(input logic [2*GROUPS-1:0] bits);
    logic [2*GROUPS-1:0] result;
    logic                seen;
    seen = 1'b0;
    for (int i = 0; i < 2*GROUPS; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  // preferred groups rank ahead of all eligible ones
  logic [255:0]         candidates;
  logic [2*GROUPS-1:0]  group_any;
  logic [2*GROUPS-1:0]  group_pick;
  logic [2*GROUPS-1:0]  group_issue;
  logic [MEMBERS-1:0]   member_pick [2*GROUPS];
  logic [2:0]           member_index [2*GROUPS];
  logic [3:0]           group_index;
  logic [2:0]           index_in_group;

  assign candidates = {eligible, preferred};

  always_comb begin
    for (int g = 0; g < 2*GROUPS; g++) begin
      group_any[g] = |candidates[g*MEMBERS +: MEMBERS];
      member_pick[g] = first_member(candidates[g*MEMBERS +: MEMBERS]);
      member_index[g] = '0;
      for (int i = 0; i < MEMBERS; i++) begin
        if (member_pick[g][i]) begin
          member_index[g] = member_index[g] | 3'(i);
        end
      end
    end
  end

  assign found = |group_any;
  assign group_pick = first_group(group_any);
  assign group_issue = group_pick & {2*GROUPS{enable}};

  // one-hot pick of an issued read, and the encoded row
  always_comb begin
    group_index = '0;
    index_in_group = '0;
    for (int g = 0; g < 2*GROUPS; g++) begin
      if (group_pick[g]) begin
        group_index = group_index | 4'(g % GROUPS);
        index_in_group = index_in_group | member_index[g];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < MEMBERS; i++) begin
        pick[g*MEMBERS + i] = (group_issue[g] & member_pick[g][i]) | (group_issue[g + GROUPS] & member_pick[g + GROUPS][i]);
      end
    end
  end

  assign row = {group_index, index_in_group};

endmodule
