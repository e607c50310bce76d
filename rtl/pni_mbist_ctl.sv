module pni_mbist_ctl #(
  parameter int PARTS   = 8,
  parameter int ENGINES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         trst_c_rst_n,
  input  logic                         mbist_req,
  output logic                         mbist_ack,
  output logic                         bist_start,
  input  logic [PARTS-1:0]             part_done,
  input  logic [PARTS*2*ENGINES-1:0]   part_fail,
  output logic [4*PARTS*ENGINES-1:0]   mbist_status
);

  localparam int MACROS = 2 * PARTS * ENGINES;

  // start crossing, cleared by either domain's reset
  logic crossing_rst_n;
  logic request;

  assign crossing_rst_n = rst_n && trst_c_rst_n;

  pni_sync u_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (mbist_req),
    .q     (request)
  );

  // ack is the request delayed by one cycle, which makes request high with ack low a single rising edge
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      mbist_ack  <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      mbist_ack  <= request;
      bist_start <= request && !mbist_ack;
    end
  end

  // status per macro
  logic [4*PARTS*ENGINES-1:0] status_next;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_status
    assign status_next[2*macro]   = part_done[macro / (2*ENGINES)];
    assign status_next[2*macro+1] = part_fail[macro];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_status <= '0;
    end else begin
      mbist_status <= status_next;
    end
  end

endmodule
