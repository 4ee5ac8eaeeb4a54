// Fabric egress: merges PFC frames and configuration responses into the frame stream.
module fabric_tx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // FRAMES FROM THE ENCAPSULATION BUFFER
  input  logic [255:0]  egr_data,
  input  logic          egr_valid,
  input  logic          egr_sop,
  input  logic          egr_eop,
  input  logic [4:0]    egr_empty,
  output logic          egr_ready,
  input  logic          egr_starting,          // a first beat lands in the egress queue
  output logic          egr_hold,              // start no data frame

  // PFC FRAME
  input  logic          pfc_request,
  input  logic [127:0]  pfc_times,             // class 0 in [127:112]
  output logic          pfc_grant,             // contents taken in this cycle
  output logic          pfc_started,           // a PFC frame enters the egress stream

  // CONFIGURATION RESPONSE
  input  logic          response_valid,
  input  logic [47:0]   response_destination,
  input  logic [15:0]   response_sequence,
  input  logic [7:0]    response_opcode,
  input  logic [7:0]    response_target,
  input  logic [7:0]    response_address,
  input  logic [31:0]   response_data,
  input  logic [7:0]    response_status,
  output logic          response_grant,        // contents used, in the cycle the frame starts
  output logic          response_started,      // a response frame enters the egress stream

  input  logic [47:0]   adapter_mac,

  // FABRIC EGRESS PINS
  output logic [255:0]  fabric_out_data,
  output logic          fabric_out_valid,
  output logic          fabric_out_sop,
  output logic          fabric_out_eop,
  output logic [4:0]    fabric_out_empty,
  input  logic          fabric_out_ready
);

  import fcoe_pkg::*;

  // CONTROL FRAME BUILDER
  // PFC frames and responses are 60 bytes and the FCS, two beats; both are built ahead of the
  // frame boundary so that the FCS is known when the first beat leaves.
  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_FIRST,
    BUILD_SECOND,
    BUILD_THIRD,
    BUILD_LAST,
    BUILD_WAIT,
    BUILD_READY
  } build_t;

  typedef enum logic [1:0] {
    MERGE_BOUNDARY,
    MERGE_DATA,
    MERGE_CONTROL
  } merge_t;

  build_t        build;
  merge_t        merge;
  logic [255:0]  control_first;
  logic [255:0]  control_first_n;        // complement, as stored
  logic [15:0]   control_time7;          // first two bytes of the second beat
  logic [15:0]   control_time7_n;
  logic [31:0]   control_fcs;
  logic [31:0]   control_fcs_n;
  logic [255:0]  control_second;
  logic [255:0]  pfc_first;
  logic [255:0]  response_first;
  logic          capture;
  logic          replace;
  logic          committed;
  logic          response_take;
  logic          take_control;
  logic          control_ready;
  logic          control_response;       // the built frame is a response
  logic          control_clk;
  logic          control_sent;
  logic          crc_in_valid;
  logic [127:0]  crc_data;
  logic          crc_valid;
  logic [31:0]   crc_fcs;

  // A PFC request takes the builder from a waiting PFC frame, so that one frame carries the
  // latest state, and from a response at any build step, so that the PFC frame goes first. Only
  // a frame whose first beat is taken in this cycle or already in the merge stage is kept. The
  // source holds a response until it is granted as it starts, so a response put back is built
  // again from the source.
  assign committed      = take_control || merge == MERGE_CONTROL;
  assign replace        = (control_response || build == BUILD_READY) && build != BUILD_IDLE &&
                          !committed;
  assign pfc_grant      = (build == BUILD_IDLE || replace) && pfc_request;
  assign response_take  = build == BUILD_IDLE && !pfc_request && response_valid;
  assign capture        = pfc_grant || response_take;

  assign pfc_first      = {PFC_DEST_MAC, adapter_mac, ETHERTYPE_PAUSE, PFC_OPCODE, 16'h00FF,
                           pfc_times[127:16]};
  assign response_first = {response_destination, adapter_mac, ETHERTYPE_CONFIG, response_sequence,
                           response_opcode, response_target, response_address, response_data,
                           response_status, 64'd0};

  clock_gate u_control_gate (
    .clk_in      (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_out     (control_clk)
  );

  // The built frame is held as its complement. The flops offer only an inverted output, so the
  // merge stage and the CRC then read it without an inverter per bit.
  always_ff @(posedge control_clk) begin
    control_first_n  <= ~(response_take ? response_first : pfc_first);
    control_time7_n  <= ~(response_take ? 16'd0 : pfc_times[15:0]);
    control_response <= response_take;
  end

  // The two EtherTypes share ten bits, which are constants rather than flops
  localparam logic [15:0] TYPE_SHARED = ~(ETHERTYPE_PAUSE ^ ETHERTYPE_CONFIG);

  logic [15:0] control_type;

  assign control_type  = (ETHERTYPE_PAUSE & TYPE_SHARED) |
                         (~control_first_n[159:144] & ~TYPE_SHARED);
  assign control_first = {~control_first_n[255:160], control_type, ~control_first_n[143:0]};
  assign control_time7 = ~control_time7_n;

  logic fcs_clk;

  clock_gate u_fcs_gate (
    .clk_in      (clk),
    .enable      (crc_valid && build == BUILD_WAIT),
    .test_enable (scan_en),
    .clk_out     (fcs_clk)
  );

  always_ff @(posedge fcs_clk)
    control_fcs_n <= ~crc_fcs;

  assign control_fcs = ~control_fcs_n;

  assign control_second = {control_time7, 208'd0, control_fcs};
  assign crc_in_valid   = build == BUILD_FIRST || build == BUILD_SECOND || build == BUILD_THIRD ||
                          build == BUILD_LAST;

  // The CRC takes four words a cycle, so the 15 words of a frame take four cycles. Half the
  // width of a beat needs about half the cells of a full-beat CRC for two more build cycles.
  always_comb begin
    case (build)
      BUILD_FIRST:  crc_data = control_first[255:128];
      BUILD_SECOND: crc_data = control_first[127:0];
      BUILD_THIRD:  crc_data = {control_time7, 112'd0};
      default:      crc_data = '0;
    endcase
  end

  crc32_words #(
    .WORDS   (4),
    .LATENCY (2)
  ) u_crc (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (crc_in_valid),
    .in_first      (build == BUILD_FIRST),
    .in_last       (build == BUILD_LAST),
    .in_data       (crc_data),
    .in_word_valid (build == BUILD_LAST ? 4'b1110 : 4'b1111),
    .out_valid     (crc_valid),
    .out_fcs       (crc_fcs),
    .out_good      ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build <= BUILD_IDLE;
    end else begin
      case (build)
        BUILD_IDLE:   if (response_take) build <= BUILD_FIRST;
        BUILD_FIRST:  build <= BUILD_SECOND;
        BUILD_SECOND: build <= BUILD_THIRD;
        BUILD_THIRD:  build <= BUILD_LAST;
        BUILD_LAST:   build <= BUILD_WAIT;
        BUILD_WAIT:   if (crc_valid) build <= BUILD_READY;
        default:      if (control_sent) build <= BUILD_IDLE;
      endcase
      if (pfc_grant)
        build <= BUILD_FIRST;
    end
  end

  // MERGE AT FRAME BOUNDARIES
  logic          stage_valid;
  logic [255:0]  stage_data;
  logic          stage_sop;
  logic          stage_eop;
  logic [4:0]    stage_empty;
  logic          stage_advance;
  logic          pin_advance;
  logic          skid_valid;
  logic          take_data;
  logic          stage_load;
  logic          stage_clk;

  // The first beat of a built frame needs no FCS, so it may leave in the cycle the FCS arrives
  assign control_ready = build == BUILD_READY || (build == BUILD_WAIT && crc_valid);

  // A control frame must never go in front of a data frame whose first beat is already read:
  // the reader reads ahead in step with the pair rotation, and stopped with its queue full it
  // loses up to 3 cycles inside the frame. A data frame already started therefore goes first,
  // and the reader starts no frame from a control request until that frame has left the merge
  // stage. A response waiting outside a busy builder and a PFC request waiting behind a
  // committed response hold it too, so no data frame comes between.
  logic data_started;
  logic control_now;

  assign egr_hold      = pfc_request || response_valid || build != BUILD_IDLE;
  assign data_started  = egr_starting || (egr_valid && egr_sop);
  assign control_now   = control_ready && !data_started;
  assign take_control  = stage_advance && merge == MERGE_BOUNDARY && control_now;
  assign egr_ready     = rst_n && stage_advance && (merge == MERGE_DATA ||
                                                    (merge == MERGE_BOUNDARY && !control_now));
  assign take_data     = egr_ready && egr_valid;
  assign control_sent  = stage_advance && merge == MERGE_CONTROL;
  assign stage_load    = take_control || take_data || control_sent;
  assign stage_advance = !stage_valid || !skid_valid;
  assign response_started = take_control && control_response;
  assign response_grant   = response_started;
  assign pfc_started      = take_control && !control_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge <= MERGE_BOUNDARY;
    end else begin
      if (take_control)
        merge <= MERGE_CONTROL;
      else if (control_sent)
        merge <= MERGE_BOUNDARY;
      else if (take_data)
        merge <= egr_eop ? MERGE_BOUNDARY : MERGE_DATA;
    end
  end

  clock_gate u_stage_gate (
    .clk_in      (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (take_data)
      stage_data <= egr_data;
    else
      stage_data <= take_control ? control_first : control_second;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_sop   <= 1'b0;
      stage_eop   <= 1'b0;
      stage_empty <= '0;
    end else begin
      if (stage_advance)
        stage_valid <= stage_load;
      if (stage_load) begin
        stage_sop   <= take_data ? egr_sop : take_control;
        stage_eop   <= take_data ? egr_eop : control_sent;
        stage_empty <= take_data ? egr_empty : 5'd0;
      end
    end
  end

  // SKID STAGE
  // The merge stage leaves whenever the skid register is empty: to the pins if they advance,
  // into the skid register if they stall. The merge stage and everything ahead of it therefore
  // see a registered ready, and fabric_out_ready reaches the pin stage alone. While empty, the
  // skid register copies the merge stage in every cycle, so only its valid bit waits for the
  // ready pin.
  logic          skid_load;
  logic          skid_clk;
  logic [255:0]  skid_data;
  logic          skid_sop;
  logic          skid_eop;
  logic [4:0]    skid_empty;

  assign skid_load = !skid_valid;

  clock_gate u_skid_gate (
    .clk_in      (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_out     (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= stage_data;
    skid_sop   <= stage_sop;
    skid_eop   <= stage_eop;
    skid_empty <= stage_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (skid_valid)
      skid_valid <= !pin_advance;
    else
      skid_valid <= stage_valid && !pin_advance;
  end

  // PIN STAGE
  // These registers drive the pins with no logic after them and are clocked early by the skew
  // schedule. The beat on the pins transfers in a cycle where valid and fabric_out_ready are
  // both high, so the ready pin goes through one gate to the pin stage's enable. The registers
  // hold the complement, so that each pin is driven by a flop's inverted output with no
  // inverter on the output path. They load through an enable, not a clock gate: a gate ahead
  // of the early clock wanted fabric_out_ready about 100 ps before the input budget brings it.
  // The enable is also forced in reset, so that no control pin is unknown after it.
  logic          pin_valid;              // complement, as are all pin_* registers
  logic [255:0]  pin_data;
  logic          pin_sop;
  logic          pin_eop;
  logic [4:0]    pin_empty;
  logic          pin_load;

  assign pin_advance = pin_valid || fabric_out_ready;
  assign pin_load    = pin_advance || !rst_n;

  always_ff @(posedge clk)
    if (pin_load)
      pin_data <= skid_valid ? ~skid_data : ~stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b1;
      pin_sop   <= 1'b1;
      pin_eop   <= 1'b1;
      pin_empty <= '1;
    end else if (pin_advance) begin
      pin_valid <= !(skid_valid || stage_valid);
      pin_sop   <= skid_valid ? !skid_sop : !stage_sop;
      pin_eop   <= skid_valid ? !skid_eop : !stage_eop;
      pin_empty <= skid_valid ? ~skid_empty : ~stage_empty;
    end
  end

  assign fabric_out_data  = ~pin_data;
  assign fabric_out_valid = !pin_valid;
  assign fabric_out_sop   = !pin_sop;
  assign fabric_out_eop   = !pin_eop;
  assign fabric_out_empty = ~pin_empty;

endmodule
