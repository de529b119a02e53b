diff --git a/model/dwe_model.py b/model/dwe_model.py
index 027b4e0..e75e547 100644
--- a/model/dwe_model.py
+++ b/model/dwe_model.py
@@ -129,6 +129,10 @@ def broken_rules(registers):
     height = registers[OUT_SIZE] >> 16
     if width % 16 or height % 16 or not (16 <= width <= 1280 and 16 <= height <= 4096):
         broken |= 1 << OUT_SIZE
+    elif registers[DST_STRIDE] < width:
+        # Rows would overlap. An OUT_SIZE that breaks its own rule gives no
+        # width, so the stride is then judged by its own rule alone.
+        broken |= 1 << DST_STRIDE
 
     if registers[PART_ENABLE] == 0:
         broken |= 1 << PART_ENABLE
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 49c3a84..2c76bb6 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -392,8 +392,115 @@ def narrow_case():
     return case
 
 
+def stride_case():
+    # Frame starts marked "at once" follow the value word of their write with
+    # no other word between them, while no frame is running, and the bench
+    # requires them to be accepted by the cycle after the register's write.
+    # Most would be judged the other way from the register's old value. A
+    # refused frame start behind a running frame is held until its frame done,
+    # so that the next one meets an idle engine.
+    case = Case("stride", 0x5791DE)
+    case.plane(0x00000, 96, 96, 48)
+    mesh_16 = mapped_mesh(64, 16, affine(1.1, 0.1, 6.0, -0.05, 1.05, 8.0))
+    mesh_32 = mapped_mesh(64, 32, affine(1.0, -0.15, 12.5, 0.1, 0.95, 5.25))
+    mesh_48 = mapped_mesh(48, 16, affine(1.3, 0.0, 9.75, 0.0, 1.2, 14.0))
+
+    # one step below the width, OUT_SIZE written last, at once
+    case.register(model.SRC_BASE, 0x00000)
+    case.register(model.SRC_STRIDE, 96)
+    case.register(model.SRC_SIZE, 96 | (48 << 16))
+    case.register(model.DST_BASE, 0x10000)
+    case.register(model.DST_STRIDE, 48)
+    case.register(model.OUT_SIZE, 64 | (16 << 16))
+    case.frame_start()
+
+    # frame 0: stride equal to the width after a later write, at once
+    case.register(model.DST_STRIDE, 64)
+    case.frame_start()
+    case.mesh(mesh_16)
+
+    # widest OUT_SIZE, one step below, DST_STRIDE written last. The width's
+    # low 10 bits alone (256) would pass it.
+    case.register(model.OUT_SIZE, 1280 | (16 << 16))
+    case.register(model.DST_STRIDE, 1264)
+    case.frame_start()
+
+    # frame 1: bit 15 set, whose low 15 bits are below the width
+    case.register(model.DST_BASE, 0x80000)
+    case.register(model.OUT_SIZE, 64 | (16 << 16))
+    case.register(model.DST_STRIDE, 0x8020)
+    case.frame_start()
+    case.mesh(mesh_16)
+
+    # with an unaligned DST_BASE, and bits above the 16 of DST_STRIDE dropped
+    case.register(model.DST_BASE, 0x30008)
+    case.register(model.DST_STRIDE, 0x10030)
+    case.frame_start()
+
+    # frame 2: OUT_SIZE narrowed to the stride, at once
+    case.register(model.DST_BASE, 0x30000)
+    case.register(model.OUT_SIZE, 48 | (16 << 16))
+    case.frame_start()
+    case.mesh(mesh_48)
+
+    # OUT_SIZE breaks its own rule over a short stride
+    case.register(model.OUT_SIZE, 1296 | (16 << 16))
+    case.frame_start()
+    case.register(model.OUT_SIZE, 64 | (8 << 16))
+    case.frame_start()
+    case.register(model.OUT_SIZE, 72 | (16 << 16))
+    case.frame_start()
+
+    # frame 3: bit 11 set, whose low 11 bits are below the width, at once
+    case.register(model.DST_BASE, 0x40000)
+    case.register(model.OUT_SIZE, 64 | (32 << 16))
+    case.register(model.DST_STRIDE, 0x0810)
+    case.frame_start()
+    case.mesh(mesh_32)
+
+    # with PART_ENABLE at 0
+    case.register(model.DST_STRIDE, 48)
+    case.register(model.PART_ENABLE, 0)
+    case.frame_start()
+
+    # stride shortened, then OUT_SIZE widened, each at once from a valid pair
+    case.register(model.PART_ENABLE, 0xF)
+    case.register(model.DST_STRIDE, 64)
+    case.register(model.DST_STRIDE, 48)
+    case.frame_start()
+    case.register(model.OUT_SIZE, 48 | (16 << 16))
+    case.register(model.OUT_SIZE, 64 | (16 << 16))
+    case.frame_start()
+
+    # frame 4: one step above the width, at once
+    case.register(model.DST_BASE, 0x50000)
+    case.register(model.DST_STRIDE, 80)
+    case.frame_start()
+    case.mesh(mesh_16)
+
+    # frames 5 to 7: bit 12, 13 or 14 set alone, with the low bits below the
+    # width. No free span of the bench memory holds frame 7's 16 rows, so they
+    # are placed between the rows of frame 1 and no word is written twice.
+    case.register(model.DST_BASE, 0x20000)
+    case.register(model.DST_STRIDE, 0x1030)
+    case.frame_start()
+    case.mesh(mesh_16)
+
+    case.register(model.DST_BASE, 0x60000)
+    case.register(model.DST_STRIDE, 0x2030)
+    case.frame_start()
+    case.mesh(mesh_16)
+
+    case.register(model.DST_BASE, 0x80400)
+    case.register(model.DST_STRIDE, 0x4030)
+    case.frame_start()
+    case.mesh(mesh_16)
+    return case
+
+
 CASES = (identity_case, workload_case, banded_case, edges_case, commands_case, small_case, narrow_case,
-         fisheye_signed_case, fisheye_unsigned_case)
+         fisheye_signed_case, fisheye_unsigned_case, stride_case)
+SIZE_REGISTERS = (model.DST_STRIDE, model.OUT_SIZE)
 NARROW_SHAPES = {(16, 48), (12, 64)}
 
 
@@ -430,13 +537,36 @@ def window_words(case, words):
     return placed
 
 
+def stream_packets(stream):
+    packet = []
+    for last, word in stream:
+        packet.append(word)
+        if last:
+            yield packet
+            packet = []
+
+
+def is_size_write(packet):
+    return (len(packet) == 2 and packet[0] >> 24 == model.PACKET_REGISTER_WRITE
+            and packet[0] & 0xFF in SIZE_REGISTERS)
+
+
 def write_case(case):
     initial = bytes(case.memory)
     loaded = {address: int.from_bytes(initial[8 * address:8 * address + 8], "little")
               for address in case.loaded_words}
 
+    # Frame starts right behind a DST_STRIDE or OUT_SIZE write, counted where
+    # no frame can be running, must be accepted by the cycle after the write.
     engine = model.Engine(bytearray(initial), COEF_BITS)
-    engine.run(case.commands)
+    prompt_starts = 0
+    previous = []
+    for packet in stream_packets(case.commands):
+        if packet == model.frame_start_packet() and is_size_write(previous) and engine.frame is None:
+            prompt_starts += 1
+        engine.packet(packet)
+        previous = packet
+    engine.finish()
     frames = engine.frames
 
     folder = os.path.join(CASES_FOLDER, case.name)
@@ -450,6 +580,7 @@ def write_case(case):
         f"{len(frames):08X}",
         f"{first.output_width * first.output_height:08X}",
         f"{case.window:08X}",
+        f"{prompt_starts:08X}",
     ])
     return engine
 
diff --git a/model/test_model.py b/model/test_model.py
index c7edc6e..39da1e9 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -278,6 +278,89 @@ check("signed frame output", engine.frames[0].tiles[0].words[:4],
       model.result_words(render_from_memory(plane_memory(plane, 0x100, 64), zero, 64, 48, 0x100, 64, 12)[1])[:4])
 
 
+# -----------------------------------------------------------------------------
+# Destination stride against the output width
+# -----------------------------------------------------------------------------
+
+def rule_registers(destination_base=0x10000, destination_stride=64, output_size=64 | (16 << 16), part_enable=0xF):
+    return [0, 96, 96 | (48 << 16), destination_base, destination_stride, output_size, part_enable, 0]
+
+
+for stride, size, broken, label in (
+        (48, 64 | (16 << 16), 0x10, "one step below"),
+        (64, 64 | (16 << 16), 0x00, "equal"),
+        (80, 64 | (16 << 16), 0x00, "one step above"),
+        (1264, 1280 | (16 << 16), 0x10, "one step below 1280"),
+        (1280, 1280 | (16 << 16), 0x00, "equal 1280"),
+        (0x0810, 64 | (16 << 16), 0x00, "bit 11 set"),
+        (0x1030, 64 | (16 << 16), 0x00, "bit 12 set"),
+        (0x2030, 64 | (16 << 16), 0x00, "bit 13 set"),
+        (0x4030, 64 | (16 << 16), 0x00, "bit 14 set"),
+        (0x8020, 64 | (16 << 16), 0x00, "bit 15 set"),
+        (0xFFF0, 1280 | (4096 << 16), 0x00, "largest stride"),
+        (40, 64 | (16 << 16), 0x10, "short and not a multiple of 16"),
+        (0, 64 | (16 << 16), 0x10, "zero"),
+        (48, 1296 | (16 << 16), 0x20, "width above 1280"),
+        (48, 72 | (16 << 16), 0x20, "width not a multiple of 16"),
+        (48, 64 | (8 << 16), 0x20, "height below 16"),
+        (48, 64 | (4112 << 16), 0x20, "height above 4096"),
+        (48, 0, 0x20, "OUT_SIZE zero")):
+    check(f"stride rule {label}", model.broken_rules(rule_registers(destination_stride=stride, output_size=size)),
+          broken)
+
+check("stride rule with DST_BASE", model.broken_rules(rule_registers(destination_base=0x10008, destination_stride=48)),
+      0x18)
+check("stride rule with PART_ENABLE", model.broken_rules(rule_registers(destination_stride=48, part_enable=0)), 0x50)
+check("reset registers", model.broken_rules(list(model.REGISTER_RESET)), 0x36)
+
+
+def frame_start_errors(*packets):
+    # A frame started in error waits for mesh rows that never come
+    engine = model.Engine(bytearray(1 << 16))
+    try:
+        engine.run(stream(*packets))
+    except ValueError as fault:
+        return str(fault)
+    return engine.errors, len(engine.status)
+
+
+base_registers = [
+    model.register_write_packet(model.SRC_STRIDE, 96),
+    model.register_write_packet(model.SRC_SIZE, 96 | (48 << 16)),
+    model.register_write_packet(model.DST_BASE, 0x8000),
+]
+
+# either write order, and bits above the register's 16 are dropped before the compare
+check("OUT_SIZE written last", frame_start_errors(
+    *base_registers,
+    model.register_write_packet(model.DST_STRIDE, 48),
+    model.register_write_packet(model.OUT_SIZE, 64 | (16 << 16)),
+    model.frame_start_packet(),
+), ([(6, 0x10)], 1))
+check("DST_STRIDE written last", frame_start_errors(
+    *base_registers,
+    model.register_write_packet(model.OUT_SIZE, 64 | (16 << 16)),
+    model.register_write_packet(model.DST_STRIDE, 0x10030),
+    model.frame_start_packet(),
+), ([(6, 0x10)], 1))
+
+# refused, then accepted after a later write, with the frame run to its end
+identity_mesh = [[(16 * 16 * m, 16 * 16 * n) for m in range(3)] for n in range(2)]
+engine = model.Engine(plane_memory(plane, 0x100, 64))
+engine.run(stream(
+    *frame_registers,
+    model.register_write_packet(model.DST_STRIDE, 16),
+    model.frame_start_packet(),
+    model.register_write_packet(model.DST_STRIDE, 32),
+    model.frame_start_packet(),
+    model.mesh_row_packet(identity_mesh[0]),
+    model.mesh_row_packet(identity_mesh[1]),
+))
+check("refused then accepted", engine.status, [(1, 0x82060010), (0, 0x81000000), (0, 0x00000002), (1, 0x00000000)])
+check("accepted frame rows", (engine.memory[0x8000:0x8010], engine.memory[0x8020:0x8030]),
+      (bytes(plane[0][0:16]), bytes(plane[1][0:16])))
+
+
 # -----------------------------------------------------------------------------
 # Result
 # -----------------------------------------------------------------------------
diff --git a/tb/dwe_tb.sv b/tb/dwe_tb.sv
index a8a30bf..7d86d98 100644
--- a/tb/dwe_tb.sv
+++ b/tb/dwe_tb.sv
@@ -12,9 +12,15 @@ module dwe_tb;
   localparam logic [7:0]  FRAME_START   = 8'h03;
   localparam logic [7:0]  MESH_ROW      = 8'h02;
   localparam logic [7:0]  REGISTER      = 8'h01;
+  localparam logic [7:0]  DST_STRIDE    = 8'd4;
+  localparam logic [7:0]  OUT_SIZE      = 8'd5;
   localparam logic [7:0]  MESH_FORMAT   = 8'd7;
   localparam logic [7:0]  FRAME_DONE    = 8'h81;
 
+  // Runs start in the repository's root, and the ECO's cases are written
+  // again into its patched copy, not into tests/cases.
+  localparam string       CASE_FOLDER   = "build/eco/src/tests/cases/";
+
   // ==========================================================================
   // Clock, reset and design
   // ==========================================================================
@@ -127,6 +133,8 @@ module dwe_tb;
   int unsigned cmd_words     = 0;
   int unsigned format_writes = 0;
   logic        format_value  = 1'b0;
+  longint      size_written  = -3;
+  int unsigned prompt_starts = 0;
   logic        sts_in_packet = 1'b0;
   int unsigned sts_waiting   = 0;
   longint      window_start  = -1;
@@ -182,6 +190,8 @@ module dwe_tb;
     if (!rst_n) begin
       cmd_in_packet = 1'b0;
       format_writes = 0;
+      size_written  = -3;
+      prompt_starts = 0;
       sts_in_packet = 1'b0;
       sts_waiting   = 0;
       last_progress = cycle;
@@ -192,12 +202,16 @@ module dwe_tb;
           cmd_index = cmd_tdata[7:0];
           cmd_words = 0;
           if (cmd_type == FRAME_START && window_start < 0) window_start = cycle;
+          if (cmd_type == FRAME_START && cmd_tlast && cycle <= size_written + 1) prompt_starts++;
         end
         cmd_words++;
         if (cmd_type == REGISTER && cmd_index == MESH_FORMAT && cmd_words == 2 && cmd_tlast) begin
           format_writes++;
           format_value = cmd_tdata[0];
         end
+        // The register takes the value in the next cycle
+        if (cmd_type == REGISTER && (cmd_index == DST_STRIDE || cmd_index == OUT_SIZE) && cmd_words == 2 && cmd_tlast)
+          size_written = cycle + 1;
         cmd_in_packet = !cmd_tlast;
       end
       if (sts_tvalid && !sts_in_packet && sts_tdata[31:24] == FRAME_DONE && window_start >= 0 && window_end < 0)
@@ -236,7 +250,7 @@ module dwe_tb;
   // Steps
   // ==========================================================================
   task automatic prepare(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {CASE_FOLDER, name, "/"};
     u_command.load({folder, "command.hex"});
     u_status.load({folder, "status.hex"});
     u_memory.load({folder, "memory.hex"}, {folder, "expected.hex"});
@@ -397,6 +411,27 @@ module dwe_tb;
     run_to_end("fisheye_unsigned after a reset inside a signed frame");
   endtask
 
+  // The stride case needs a command stream without gaps. Params word 3
+  // counts the frame starts sent right behind a DST_STRIDE or OUT_SIZE write,
+  // and each must be accepted no later than the cycle after that register
+  // takes its value.
+  task automatic run_edges_test();
+    prepare("edges");
+    release_reset(8);
+    run_to_end("case edges");
+
+    next_quarter();
+    assert_reset("idle, before the stride case");
+    prepare("stride");
+    release_reset(4);
+    run_to_end("case stride");
+    if (!failed && prompt_starts < params[3])
+      stop($sformatf("stride: %0d of %0d frame starts accepted by the cycle after their DST_STRIDE or OUT_SIZE write",
+                     prompt_starts, params[3]));
+    if (!failed)
+      $display("stride: %0d frame starts accepted by the cycle after their DST_STRIDE or OUT_SIZE write", prompt_starts);
+  endtask
+
   // ==========================================================================
   // Test selection
   // ==========================================================================
@@ -483,6 +518,8 @@ module dwe_tb;
       run_reset_test();
     end else if (test_name == "signed") begin
       run_signed_test();
+    end else if (test_name == "edges") begin
+      run_edges_test();
     end else begin
       prepare(case_name);
       release_reset(8);
