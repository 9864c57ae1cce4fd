// Predictor: four ways per index, two in each of two arrays, learn the lines that draw repeated misses.
// A way holds a valid bit, a 2-bit confidence, the owner of the last training miss and a 22-bit tag.
// A miss is predicted when a valid way with its tag has a confidence at or above the threshold. A miss
// that the filter has seen at least twice before trains the predictor: a way with its tag gains one
// confidence if the owner is unchanged and loses one (owner replaced) if not, and without such a way
// the invalid or lowest-confidence way (lowest number on a tie) is taken with confidence 0.
module predictor
  import oarlock_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               read_valid,
  input  logic [INDEX_W-1:0] read_index,
  input  logic               check_valid,
  input  logic [INDEX_W-1:0] check_index,
  input  logic [ADDR_W-1:0]  check_address,
  input  logic [6:0]         check_owner,
  input  logic               train,
  input  logic [1:0]         threshold,
  output logic               predict
);

  localparam int WAY_W = 32;
  localparam int ROW_W = 64;
  localparam int TAG_W = 22;
  localparam int OWNER_LSB = 22;
  localparam int CONFIDENCE_LSB = 29;
  localparam int VALID_BIT = 31;

  logic [TAG_W-1:0] tag;
  logic [ROW_W-1:0] read_data [2];
  logic [ROW_W-1:0] row [2];
  logic [WAY_W-1:0] way [4];
  logic [3:0]       way_hit;
  logic [3:0]       way_strong;
  logic [2:0]       rank [4];
  logic [3:0]       victim;
  logic [3:0]       chosen;
  logic [WAY_W-1:0] selected;
  logic [1:0]       confidence;
  logic [WAY_W-1:0] trained;
  logic [ROW_W-1:0] update [2];
  logic [1:0]       update_valid;
  logic [1:0]       buffer_valid;
  logic [INDEX_W-1:0] buffer_index [2];
  logic [ROW_W-1:0] buffer_data [2];

  assign tag = {check_address[29:16], check_address[7:0]};

  // arrays with write buffers
  for (genvar a = 0; a < 2; a++) begin : g_array
    sram_predictor u_array (
      .clk        (clk),
      .enable     (read_valid || buffer_valid[a]),
      .write      (!read_valid),
      .address    (read_valid ? read_index : buffer_index[a]),
      .write_data (buffer_data[a]),
      .read_data  (read_data[a])
    );

    assign row[a] = (buffer_valid[a] && buffer_index[a] == check_index) ? buffer_data[a] : read_data[a];

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_valid[a] <= 1'b0;
      end else if (update_valid[a]) begin
        buffer_valid[a] <= 1'b1;
      end else if (!read_valid) begin
        buffer_valid[a] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (update_valid[a]) begin
        buffer_index[a] <= check_index;
        buffer_data[a] <= update[a];
      end
    end
  end

  // way compare
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way[w] = row[w / 2][(w % 2) * WAY_W +: WAY_W];
      way_hit[w] = way[w][VALID_BIT] && way[w][TAG_W-1:0] == tag;
      way_strong[w] = way_hit[w] && way[w][CONFIDENCE_LSB +: 2] >= threshold;
      rank[w] = way[w][VALID_BIT] ? {1'b1, way[w][CONFIDENCE_LSB +: 2]} : 3'd0;
    end
  end

  // victim: lowest rank, lowest number first
  assign victim[0] = rank[0] <= rank[1] && rank[0] <= rank[2] && rank[0] <= rank[3];
  assign victim[1] = rank[1] < rank[0] && rank[1] <= rank[2] && rank[1] <= rank[3];
  assign victim[2] = rank[2] < rank[0] && rank[2] < rank[1] && rank[2] <= rank[3];
  assign victim[3] = rank[3] < rank[0] && rank[3] < rank[1] && rank[3] < rank[2];

  // trained way
  always_comb begin
    chosen = victim;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        chosen = 4'b0001 << w;
      end
    end
    selected = '0;
    for (int w = 0; w < 4; w++) begin
      if (chosen[w]) begin
        selected = selected | way[w];
      end
    end
    confidence = selected[CONFIDENCE_LSB +: 2];
    trained = {1'b1, 2'd0, check_owner, tag};
    if (way_hit != 4'd0) begin
      trained = selected;
      trained[OWNER_LSB +: 7] = check_owner;
      if (selected[OWNER_LSB +: 7] == check_owner) begin
        trained[CONFIDENCE_LSB +: 2] = (confidence == 2'd3) ? confidence : confidence + 2'd1;
      end else begin
        trained[CONFIDENCE_LSB +: 2] = (confidence == 2'd0) ? confidence : confidence - 2'd1;
      end
    end
  end

  // row updates
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      update[a] = row[a];
      for (int w = 0; w < 2; w++) begin
        if (chosen[2 * a + w]) begin
          update[a][w * WAY_W +: WAY_W] = trained;
        end
      end
      update_valid[a] = check_valid && train && chosen[2 * a +: 2] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    predict <= check_valid && way_strong != 4'd0;
  end

endmodule
