// ============================================================================
// flop_models.v : kit flip-flops with a clock-to-output delay
// ============================================================================
`timescale 1ns/1ps

// The kit's models switch QN in the same time step as the clock edge, so a
// flop behind a deeper clock path (a gate, or a tree once it is built) can
// take its neighbour's new value. Each flop gets 1 ps on QN to avoid that
// race, and keeps the kit's model for its function.

module SDFHx1_delayed (output QN, input D, SE, SI, CLK);
    wire kit_qn;
    SDFHx1_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.001 QN = kit_qn;
endmodule

module SDFHx2_delayed (output QN, input D, SE, SI, CLK);
    wire kit_qn;
    SDFHx2_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.001 QN = kit_qn;
endmodule

module SDFHx3_delayed (output QN, input D, SE, SI, CLK);
    wire kit_qn;
    SDFHx3_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.001 QN = kit_qn;
endmodule

module SDFHx4_delayed (output QN, input D, SE, SI, CLK);
    wire kit_qn;
    SDFHx4_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.001 QN = kit_qn;
endmodule

module DFFHQNx1_delayed (output QN, input D, CLK);
    wire kit_qn;
    DFFHQNx1_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .CLK(CLK));
    assign #0.001 QN = kit_qn;
endmodule

module DFFHQNx2_delayed (output QN, input D, CLK);
    wire kit_qn;
    DFFHQNx2_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .CLK(CLK));
    assign #0.001 QN = kit_qn;
endmodule

module DFFHQNx3_delayed (output QN, input D, CLK);
    wire kit_qn;
    DFFHQNx3_ASAP7_75t_R u_flop (.QN(kit_qn), .D(D), .CLK(CLK));
    assign #0.001 QN = kit_qn;
endmodule
