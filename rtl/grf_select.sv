// Late two-way select

// Each bit is one AO22 cell of the kit, so that synthesis keeps the select
// as the last step before the bits' loads and cannot pull the select signal
// back into the logic that makes the two words.
module grf_select #(
  parameter int WIDTH = 1
) (
  input  logic             sel,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] out
);

  logic sel_n;

  assign sel_n = !sel;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AO22x1_ASAP7_75t_L u_ao (
      .A1 (sel),
      .A2 (when_set[i]),
      .B1 (sel_n),
      .B2 (when_clear[i]),
      .Y  (out[i])
    );
  end

endmodule
