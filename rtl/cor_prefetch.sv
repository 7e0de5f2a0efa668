// Code word buffers of one velocity: one feeds the window, the other loads the next pass.
module cor_prefetch #(
  parameter int LAGS_PER_PASS = cor_pkg::LAGS_PER_PASS,
  parameter int DEPTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   active,          // buffer that feeds the window
  input  logic                   load,
  input  logic                   load_buffer,
  input  logic [7:0]             load_address,
  input  logic                   load_fetch,      // fetch DEPTH words after the load, else none
  input  logic                   pop,
  input  logic                   hold,            // pop without asking for a further word
  input  logic                   grant,
  input  logic                   fill,
  input  logic                   fill_buffer,
  input  logic [15:0]            fill_data,
  input  logic [3:0]             offset,
  output logic                   request,
  output logic                   request_buffer,
  output logic [7:0]             request_address,
  output logic [LAGS_PER_PASS+2:0] window
);

  localparam int N = LAGS_PER_PASS;
  localparam int SPAN = N + 18;

  logic [15:0] words [2][DEPTH];
  logic [2:0]  filled [2];
  logic [2:0]  wanted [2];
  logic [7:0]  address [2];
  logic [1:0]  wanting;

  // BUFFERS
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic       selected_load;
    logic       selected_pop;
    logic       selected_grant;
    logic       selected_fill;
    logic       shift;

    assign selected_load = load & (load_buffer == 1'(buffer));
    assign selected_pop = pop & (active == 1'(buffer));
    assign selected_grant = grant & (request_buffer == 1'(buffer));
    assign selected_fill = fill & (fill_buffer == 1'(buffer));
    assign shift = selected_pop & (filled[buffer] != 3'd0);
    assign wanting[buffer] = wanted[buffer] != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filled[buffer] <= '0;
        wanted[buffer] <= '0;
        address[buffer] <= '0;
      end else if (selected_load) begin
        filled[buffer] <= '0;
        wanted[buffer] <= load_fetch ? 3'(DEPTH) : 3'd0;
        address[buffer] <= load_address;
      end else begin
        filled[buffer] <= filled[buffer] + {2'b00, selected_fill} - {2'b00, shift};
        wanted[buffer] <= wanted[buffer] - {2'b00, selected_grant} + {2'b00, selected_pop & !hold};
        address[buffer] <= {address[buffer][7:6], address[buffer][5:0] + {5'd0, selected_grant}};
      end
    end

    // Both outcomes of a pop are formed ahead, so the late pop only picks one of them.
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic [15:0] held;
      logic [15:0] shifted;

      assign held = (selected_fill && filled[buffer] == 3'(slot)) ? fill_data : words[buffer][slot];
      assign shifted = (selected_fill && filled[buffer] == 3'(slot + 1)) ? fill_data : words[buffer][slot < DEPTH - 1 ? slot + 1 : slot];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          words[buffer][slot] <= '0;
        end else begin
          words[buffer][slot] <= shift ? shifted : held;
        end
      end
    end
  end

  // FETCH REQUEST
  // The buffer in use asks first, because its words are due sooner than the next pass's.
  assign request = wanting[0] | wanting[1];
  assign request_buffer = wanting[active] ? active : !active;
  assign request_address = address[request_buffer];

  // WINDOW
  logic [SPAN-1:0] span;

  assign span = {words[active][1][N+1:0], words[active][0]};
  assign window = (N + 3)'(span >> offset);

endmodule
