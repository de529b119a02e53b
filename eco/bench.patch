--- a/model/dwe_model.py
+++ b/model/dwe_model.py
@@ -15,10 +15,11 @@
 DST_STRIDE  = 4
 OUT_SIZE    = 5
 PART_ENABLE = 6
+MESH_FORMAT = 7
 
-REGISTER_COUNT = 7
-REGISTER_MASKS = (0xFFFFFFFF, 0xFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF, 0xFFFFFFFF, 0xF)
-REGISTER_RESET = (0, 0, 0, 0, 0, 0, 0xF)
+REGISTER_COUNT = 8
+REGISTER_MASKS = (0xFFFFFFFF, 0xFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF, 0xFFFFFFFF, 0xF, 0x1)
+REGISTER_RESET = (0, 0, 0, 0, 0, 0, 0xF, 0)
 
 PACKET_REGISTER_WRITE = 0x01
 PACKET_MESH_ROW       = 0x02
@@ -39,6 +40,7 @@
 
 TILE_SIZE       = 16
 BOX_LIMIT       = 64
+SIGN_BIT        = 0x8000
 CORNER_LIMIT    = 1023
 MESH_SLOTS      = 3
 MESH_SLOT_WORDS = 81
@@ -67,6 +69,7 @@
     output_width: int
     output_height: int
     part_enable: int
+    mesh_signed: bool = False
 
     @classmethod
     def from_registers(cls, registers):
@@ -80,6 +83,7 @@
             output_width=registers[OUT_SIZE] & 0xFFFF,
             output_height=registers[OUT_SIZE] >> 16,
             part_enable=registers[PART_ENABLE],
+            mesh_signed=bool(registers[MESH_FORMAT] & 1),
         )
 
     @property
@@ -190,13 +194,18 @@
         return self.width * self.height
 
 
-def clamp_point(point, source_width, source_height):
+def clamp_point(point, source_width, source_height, signed=False):
     x, y = point
+
+    # A signed coordinate below zero goes to the near edge before the far-edge clamp
+    if signed:
+        x = 0 if x & SIGN_BIT else x
+        y = 0 if y & SIGN_BIT else y
     return min(x, 16 * (source_width - 1)), min(y, 16 * (source_height - 1))
 
 
-def source_box(corners, source_width, source_height):
-    clamped = [clamp_point(corner, source_width, source_height) for corner in corners]
+def source_box(corners, source_width, source_height, signed=False):
+    clamped = [clamp_point(corner, source_width, source_height, signed) for corner in corners]
     columns = [x >> 4 for x, _ in clamped]
     rows = [y >> 4 for _, y in clamped]
 
@@ -535,7 +544,7 @@
             if None in corners:
                 raise ValueError(f"tile ({tile_column}, {tile_row}) reads a mesh point never written")
             box = source_box([unpack_point(word) for word in corners],
-                             working.source_width, working.source_height)
+                             working.source_width, working.source_height, working.mesh_signed)
             bursts = read_bursts(box, working.source_base, working.source_stride)
             samples = box_samples(memory, box, working.source_base, working.source_stride)
             tile = render_tile(samples, box.corners, box.width, box.height, coef_bits)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -105,13 +105,21 @@
     return min(max(round(16 * value), 0), 0xFFFF)
 
 
-def mapped_mesh(output_width, output_height, mapping):
+# Signed 12.4 in two's complement, for MESH_FORMAT bit 0 set
+def signed_fixed_point(value):
+    word = round(16 * value)
+    if not -0x8000 <= word <= 0x7FFF:
+        raise ValueError(f"{value} is outside the signed 12.4 range")
+    return word & 0xFFFF
+
+
+def mapped_mesh(output_width, output_height, mapping, point=fixed_point):
     rows = []
     for n in range(output_height // 16 + 1):
         row = []
         for m in range(output_width // 16 + 1):
             x, y = mapping(16 * m, 16 * n)
-            row.append((fixed_point(x), fixed_point(y)))
+            row.append((point(x), point(y)))
         rows.append(row)
     return rows
 
@@ -134,6 +142,22 @@
     return mapping
 
 
+# The optical center sits near the source's top-left corner, so the output's
+# left column and top row map beyond the plane.
+def fisheye(output_width, output_height, center_x, center_y, scale, curvature):
+    middle_x = output_width / 2
+    middle_y = output_height / 2
+    radius_squared = middle_x * middle_x + middle_y * middle_y
+
+    def mapping(x, y):
+        dx = x - middle_x
+        dy = y - middle_y
+        factor = scale * (1 + curvature * (dx * dx + dy * dy) / radius_squared)
+        return center_x + dx * factor, center_y + dy * factor
+
+    return mapping
+
+
 # -----------------------------------------------------------------------------
 # Cases
 # -----------------------------------------------------------------------------
@@ -220,7 +244,7 @@
     case.packet([0x01A50000])
     case.packet([0x01000001, 8, 8])
     case.packet([0x03000000, 0])
-    case.register(7, 0x1234)
+    case.register(8, 0x1234)
     case.packet([0x01FFFFFF, 0x1234])
 
     # refused frame starts, bits above each register's width ignored
@@ -269,6 +293,73 @@
     return case
 
 
+def fisheye_case(signed):
+    # Both cases send the same words except those to MESH_FORMAT. The signed
+    # case sets it before frame 0 and clears it during that frame, and the
+    # unsigned case keeps the reset value for frame 0 and sets it during the
+    # frame, so frames 1 and 2 run in the other mode in each case. The bits
+    # above bit 0 of the clearing write are set, since a write ignores them.
+    case = Case("fisheye_signed" if signed else "fisheye_unsigned", 0xF15E7)
+    case.plane(0x00000, 160, 160, 120)
+    case.registers(0x00000, 160, (160, 120), 0x40000, 128, (128, 96))
+    if signed:
+        case.register(model.MESH_FORMAT, 1)
+    case.frame_start()
+    rows = mapped_mesh(128, 96, fisheye(128, 96, 56, 44, 0.9, 0.35), signed_fixed_point)
+    rows[2][0] = (0xFFFF, rows[2][0][1])
+    case.mesh(rows[:5])
+
+    # MESH_FORMAT changed with two rows of frame 0 still to come
+    case.register(model.MESH_FORMAT, 0xFFFFFFFE if signed else 1)
+    case.mesh(rows[5:])
+
+    # frame 1 on a plane 4,096 samples wide, held behind frame 0
+    case.plane(0x60000, 4096, 4096, 24)
+    case.register(model.SRC_BASE, 0x60000)
+    case.register(model.SRC_STRIDE, 4096)
+    case.register(model.SRC_SIZE, 4096 | (24 << 16))
+    case.register(model.DST_BASE, 0x50000)
+    case.register(model.DST_STRIDE, 64)
+    case.register(model.OUT_SIZE, 48 | (16 << 16))
+    case.frame_start()
+
+    # -1/16, -1 and -2048 on both axes, and 2047.9375, which stays inside the plane's width
+    case.mesh([
+        [(0xFFFF, 0xFFFF), (fixed_point(20), 0xFFF0), (fixed_point(2020), 0x8000), (0x7FFF, fixed_point(3))],
+        [(0x8000, fixed_point(12)), (fixed_point(22), fixed_point(14)), (fixed_point(2030), 0x7FFF),
+         (0x7FFF, fixed_point(20))],
+    ])
+
+    # frame 2 on a plane 4,096 samples tall, held behind frame 1
+    case.plane(0x80000, 24, 24, 4096)
+    case.register(model.SRC_BASE, 0x80000)
+    case.register(model.SRC_STRIDE, 24)
+    case.register(model.SRC_SIZE, 24 | (4096 << 16))
+    case.register(model.DST_BASE, 0x58000)
+    case.register(model.DST_STRIDE, 16)
+    case.register(model.OUT_SIZE, 16 | (48 << 16))
+    case.frame_start()
+
+    # Vertical words of 0x8000 and above are rows 2048 to 4095 in unsigned mode
+    # and clamp to 0 in signed mode. Tile 0 stays whole only in signed mode and
+    # tile 2, across row 2048, only in unsigned mode.
+    case.mesh([
+        [(0xFFFF, 0xFFFF), (fixed_point(12), 0xFFF0)],
+        [(fixed_point(2), fixed_point(6)), (fixed_point(16), fixed_point(9))],
+        [(0xFFF0, 0x7FFF), (fixed_point(14), 0x8000)],
+        [(0x8000, fixed_point(2044)), (fixed_point(20), fixed_point(2052))],
+    ])
+    return case
+
+
+def fisheye_signed_case():
+    return fisheye_case(True)
+
+
+def fisheye_unsigned_case():
+    return fisheye_case(False)
+
+
 def small_case():
     case = Case("small", 0x5A11)
     case.plane(0x00100, 48, 48, 32)
@@ -301,7 +392,8 @@
     return case
 
 
-CASES = (identity_case, workload_case, banded_case, edges_case, commands_case, small_case, narrow_case)
+CASES = (identity_case, workload_case, banded_case, edges_case, commands_case, small_case, narrow_case,
+         fisheye_signed_case, fisheye_unsigned_case)
 NARROW_SHAPES = {(16, 48), (12, 64)}
 
 
@@ -374,7 +466,7 @@
     cut = sum(frame.cut_tiles for frame in frames)
     split = sum(frame.split_bursts for frame in frames)
     codes = " ".join(str(code) for code, _ in engine.errors) or "none"
-    print(f"{case.name:9s} frames {len(frames)}  tiles {len(tiles):4d}  cut {cut:2d}  "
+    print(f"{case.name:16s} frames {len(frames)}  tiles {len(tiles):4d}  cut {cut:2d}  "
           f"box average {average:6.1f}  16-tile peak {window:6.1f}  split bursts {split:3d}  "
           f"errors {len(engine.errors)} ({codes})")
     return window
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -32,8 +32,8 @@
     return memory
 
 
-def render_from_memory(memory, corners, source_width, source_height, base, stride, coef_bits=10):
-    box = model.source_box(corners, source_width, source_height)
+def render_from_memory(memory, corners, source_width, source_height, base, stride, coef_bits=10, signed=False):
+    box = model.source_box(corners, source_width, source_height, signed)
     samples = model.box_samples(memory, box, base, stride)
     return box, model.render_tile(samples, box.corners, box.width, box.height, coef_bits)
 
@@ -183,11 +183,13 @@
 engine.run(stream(
     model.frame_start_packet(),
     [0x0555AAAA, 1],
-    model.register_write_packet(7, 0),
+    model.register_write_packet(7, 0xFFFFFFFF),
+    model.register_write_packet(8, 0),
     [0x01000000],
     model.mesh_row_packet([(0, 0)]),
 ))
-check("decoder errors", engine.errors, [(6, 0x36), (1, 0x0555), (3, 7), (2, 0x0100), (4, 0)])
+check("decoder errors", engine.errors, [(6, 0x36), (1, 0x0555), (3, 8), (2, 0x0100), (4, 0)])
+check("MESH_FORMAT written", engine.registers[model.MESH_FORMAT], 1)
 
 engine = model.Engine(plane_memory(plane, 0x100, 64))
 mesh = [[(16 * 16 * m, 16 * 16 * n) for m in range(3)] for n in range(2)]
@@ -209,6 +211,79 @@
 
 
 # -----------------------------------------------------------------------------
+# Signed mesh points
+# -----------------------------------------------------------------------------
+
+check("MESH_FORMAT reset", model.Engine(bytearray(16)).registers[model.MESH_FORMAT], 0)
+
+# Each axis alone, on a 64 x 48 plane: -1/16, -2048, 2047.9375 and 0
+for word, signed, near in ((0xFFFF, True, True), (0xFFFF, False, False), (0x8000, True, True),
+                           (0x8000, False, False), (0x7FFF, True, False), (0x7FFF, False, False),
+                           (0x0000, True, True)):
+    mode = "signed" if signed else "unsigned"
+    check(f"x {word:#06x} {mode}", model.clamp_point((word, 80), 64, 48, signed),
+          (0 if near else 16 * 63, 80))
+    check(f"y {word:#06x} {mode}", model.clamp_point((80, word), 64, 48, signed),
+          (80, 0 if near else 16 * 47))
+
+# A plane of 4,096 samples: its far edge (0xFFF0) has bit 15 set, and signed
+# points reach no further than 2047.9375.
+check("4096 plane -1/16 signed", model.clamp_point((0xFFFF, 0xFFFF), 4096, 4096, True), (0, 0))
+check("4096 plane -1/16 unsigned", model.clamp_point((0xFFFF, 0xFFFF), 4096, 4096), (0xFFF0, 0xFFF0))
+check("4096 plane -2048 unsigned", model.clamp_point((0x8000, 0x8000), 4096, 4096), (0x8000, 0x8000))
+check("4096 plane signed reach", max(model.clamp_point((word, 0), 4096, 16, True)[0] for word in range(1 << 16)),
+      0x7FFF)
+box = model.source_box([(0x7FFF, 0x7FFF)] * 4, 4096, 4096, True)
+check("4096 plane box at 2047.9375", (box.x0, box.y0, box.width, box.height, box.cut, box.corners[0]),
+      (2040, 2046, 10, 4, False, (127, 31)))
+straddle = [(0x8000, 0), (0x7FFF, 0), (0x8000, 16 * 4), (0x7FFF, 16 * 4)]
+box = model.source_box(straddle, 4096, 4096, True)
+check("4096 plane -2048 signed", (box.x0, box.width, box.cut), (0, 64, True))
+box = model.source_box(straddle, 4096, 4096)
+check("4096 plane -2048 unsigned", (box.x0, box.width, box.cut), (2040, 11, False))
+
+# A corner at -1/16 renders as one at 0 in signed mode, and far off in unsigned mode
+negative = [(0xFFFF, 0xFFFF), (16 * 16, 0xFFFF), (0xFFFF, 16 * 16), (16 * 16, 16 * 16)]
+zero = [(0, 0), (16 * 16, 0), (0, 16 * 16), (16 * 16, 16 * 16)]
+signed_box, signed_tile = render_from_memory(memory, negative, 64, 48, 0x100, 64, signed=True)
+zero_box, zero_tile = render_from_memory(memory, zero, 64, 48, 0x100, 64)
+check("-1/16 corner box signed", signed_box, zero_box)
+check("-1/16 corner tile signed", signed_tile, zero_tile)
+box = model.source_box(negative, 64, 48)
+check("-1/16 corner box unsigned", (box.x0, box.y0, box.width, box.height), (8, 15, 56, 33))
+
+# MESH_FORMAT joins the working set at a frame start, not on its write
+engine = model.Engine(plane_memory(plane, 0x100, 64))
+mesh = [[(0xFFF0 if m == 0 else 16 * 16 * m, 0xFFF0 if n == 0 else 16 * 16 * n) for m in range(3)]
+        for n in range(2)]
+frame_registers = [
+    model.register_write_packet(model.SRC_BASE, 0x100),
+    model.register_write_packet(model.SRC_STRIDE, 64),
+    model.register_write_packet(model.SRC_SIZE, 64 | (48 << 16)),
+    model.register_write_packet(model.DST_BASE, 0x8000),
+    model.register_write_packet(model.DST_STRIDE, 32),
+    model.register_write_packet(model.OUT_SIZE, 32 | (16 << 16)),
+]
+engine.run(stream(
+    *frame_registers,
+    model.register_write_packet(model.MESH_FORMAT, 1),
+    model.frame_start_packet(),
+    model.mesh_row_packet(mesh[0]),
+    model.register_write_packet(model.MESH_FORMAT, 0xFFFFFFFE),
+    model.mesh_row_packet(mesh[1]),
+    model.frame_start_packet(),
+    model.mesh_row_packet(mesh[0]),
+    model.mesh_row_packet(mesh[1]),
+))
+check("signed frame errors", engine.errors, [])
+check("working set modes", [frame.working.mesh_signed for frame in engine.frames], [True, False])
+check("signed frame box", engine.frames[0].tiles[0].box.corners[0], (0, 0))
+check("unsigned frame box", (engine.frames[1].tiles[0].box.x0, engine.frames[1].tiles[0].box.y0), (8, 15))
+check("signed frame output", engine.frames[0].tiles[0].words[:4],
+      model.result_words(render_from_memory(plane_memory(plane, 0x100, 64), zero, 64, 48, 0x100, 64, 12)[1])[:4])
+
+
+# -----------------------------------------------------------------------------
 # Result
 # -----------------------------------------------------------------------------
 
--- a/tb/dwe_tb.sv
+++ b/tb/dwe_tb.sv
@@ -11,8 +11,14 @@
   localparam int unsigned QUIET_CYCLES  = 100;
   localparam logic [7:0]  FRAME_START   = 8'h03;
   localparam logic [7:0]  MESH_ROW      = 8'h02;
+  localparam logic [7:0]  REGISTER      = 8'h01;
+  localparam logic [7:0]  MESH_FORMAT   = 8'd7;
   localparam logic [7:0]  FRAME_DONE    = 8'h81;
 
+  // Runs start in the repository's root, and the ECO's cases are written
+  // again into its patched copy, not into tests/cases.
+  localparam string       CASE_FOLDER   = "build/eco/src/tests/cases/";
+
   // ==========================================================================
   // Clock, reset and design
   // ==========================================================================
@@ -121,7 +127,10 @@
   longint      last_progress = 0;
   logic        cmd_in_packet = 1'b0;
   logic [7:0]  cmd_type      = '0;
+  logic [7:0]  cmd_index     = '0;
   int unsigned cmd_words     = 0;
+  int unsigned format_writes = 0;
+  logic        format_value  = 1'b0;
   logic        sts_in_packet = 1'b0;
   int unsigned sts_waiting   = 0;
   longint      window_start  = -1;
@@ -176,6 +185,7 @@
     // packets and the throughput window
     if (!rst_n) begin
       cmd_in_packet = 1'b0;
+      format_writes = 0;
       sts_in_packet = 1'b0;
       sts_waiting   = 0;
       last_progress = cycle;
@@ -183,10 +193,15 @@
       if (cmd_tvalid && cmd_tready) begin
         if (!cmd_in_packet) begin
           cmd_type  = cmd_tdata[31:24];
+          cmd_index = cmd_tdata[7:0];
           cmd_words = 0;
           if (cmd_type == FRAME_START && window_start < 0) window_start = cycle;
         end
         cmd_words++;
+        if (cmd_type == REGISTER && cmd_index == MESH_FORMAT && cmd_words == 2 && cmd_tlast) begin
+          format_writes++;
+          format_value = cmd_tdata[0];
+        end
         cmd_in_packet = !cmd_tlast;
       end
       if (sts_tvalid && !sts_in_packet && sts_tdata[31:24] == FRAME_DONE && window_start >= 0 && window_end < 0)
@@ -225,7 +240,7 @@
   // Steps
   // ==========================================================================
   task automatic prepare(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {CASE_FOLDER, name, "/"};
     u_command.load({folder, "command.hex"});
     u_status.load({folder, "status.hex"});
     u_memory.load({folder, "memory.hex"}, {folder, "expected.hex"});
@@ -288,6 +303,10 @@
         "write burst": reached = u_memory.w_phase == 1 && u_memory.read_count > 0;
         "mesh row":    reached = cmd_in_packet && cmd_type == MESH_ROW && cmd_words >= 40;
         "status":      reached = sts_waiting >= 8;
+        "signed frame": begin
+          reached = format_writes == 1 && format_value && u_memory.w_phase == 1 && u_memory.read_count > 0;
+          if (format_writes > 1) stop("MESH_FORMAT written again before the reset point");
+        end
         default:       reached = 1'b1;
       endcase
       if (reached) return;
@@ -364,6 +383,24 @@
     run_to_end("small after a reset with a status packet waiting");
   endtask
 
+  // The unsigned case leaves MESH_FORMAT at its reset value for frame 0, so
+  // it fails if the reset inside the signed frame left the register set.
+  task automatic run_signed_test();
+    prepare("fisheye_signed");
+    release_reset(8);
+    run_to_end("fisheye_signed");
+
+    next_quarter();
+    assert_reset("idle, before the fisheye_signed case again");
+    prepare("fisheye_signed");
+    release_reset(4);
+    wait_for("signed frame");
+    assert_reset("inside a signed frame, between the beats of a write burst");
+    prepare("fisheye_unsigned");
+    release_reset(4);
+    run_to_end("fisheye_unsigned after a reset inside a signed frame");
+  endtask
+
   // ==========================================================================
   // Test selection
   // ==========================================================================
@@ -408,6 +445,7 @@
         u_status.gaps  = 60;
       end
       "reset": case_name = "small";
+      "signed": case_name = "fisheye_signed";
       default: stop({"unknown test ", test_name});
     endcase
 
@@ -447,6 +485,8 @@
 
     if (test_name == "reset") begin
       run_reset_test();
+    end else if (test_name == "signed") begin
+      run_signed_test();
     end else begin
       prepare(case_name);
       release_reset(8);
