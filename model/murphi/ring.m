-- CONSTANTS

-- Two nodes are enough. A packet for node 1 passes node 0, a packet for node 0
-- is held at the head of the ring, and a packet for no node crosses both and
-- gets its status from the return register. With one packet outstanding,
-- further nodes only repeat the pass-through case.
--
-- The model leaves out command operations and their late acknowledge, the
-- error for an unmapped address or op 3, and all but one register per node
-- with one-bit data. Those change the answer of one access but not the
-- handshake or the flit order.
const
  NODE_COUNT:  2;
  VALUE_COUNT: 2;

-- TYPES

type
  NodeId:    0..NODE_COUNT-1;
  Target:    0..NODE_COUNT;                   -- NODE_COUNT addresses no node
  Value:     0..VALUE_COUNT-1;
  FlitIndex: 0..2;
  FlitCount: 0..3;

  Operation: enum { OP_READ, OP_WRITE };
  Status:    enum { STATUS_SENT, STATUS_OK, STATUS_ERROR, STATUS_NO_NODE };

  Flit: record
    valid:     boolean;
    first:     boolean;
    index:     FlitIndex;                     -- position in the packet, checks only
    operation: Operation;
    node:      Target;
    status:    Status;
    tag:       boolean;                       -- packet identity, checks only
    data:      Value;
  end;

  RingMode:   enum { RING_RESET, RING_UNSYNC, RING_PASS, RING_COLLECT,
                     RING_CHECK, RING_WAIT_ACK, RING_SEND };
  CoreMode:   enum { CORE_RESET, CORE_IDLE, CORE_ACK };
  MasterMode: enum { MASTER_IDLE, MASTER_SEND, MASTER_WAIT };

  Node: record
    ring_mode:         RingMode;
    remaining:         FlitCount;             -- data flits of a passing packet
    count:             FlitCount;             -- flits held or sent
    held:              array [FlitIndex] of Flit;
    output:            Flit;
    request:           boolean;
    request_operation: Operation;             -- no reset
    request_data:      Value;                 -- no reset
    request_tag:       boolean;               -- packet identity, checks only
    ack_seen:          boolean;               -- synchronized to the ring
    ready_seen:        boolean;               -- synchronized to the ring
    core_mode:         CoreMode;
    request_seen:      boolean;               -- synchronized to the core
    core_register:     Value;
    read_data:         Value;                 -- no reset
  end;

-- STATE

var
  node:                array [NodeId] of Node;
  return_flit:         Flit;
  ring_reset_asserted: boolean;
  resets_enabled:      boolean;

  master_mode:         MasterMode;
  master_output:       Flit;
  master_sent:         FlitCount;
  master_received:     FlitCount;
  master_status:       Status;

  packet_target:       Target;
  packet_operation:    Operation;
  packet_data:         Value;
  packet_tag:          boolean;
  accessed:            boolean;
  access_value:        Value;
  error_allowed:       boolean;

-- SIGNALS

function CoreReady(n: NodeId): boolean;
begin
  return node[n].core_mode = CORE_IDLE | node[n].core_mode = CORE_ACK;
end;

function CoreAck(n: NodeId): boolean;
begin
  return node[n].core_mode = CORE_ACK;
end;

-- ring_in_ready stays low until every node's reset synchronizer has released,
-- and the nodes release together here.
function RingInReady(): boolean;
begin
  return !ring_reset_asserted;
end;

-- FLITS

procedure ClearFlit(var flit: Flit);
begin
  undefine flit;
  flit.valid := false;
end;

procedure MakeHeader(var flit: Flit);
begin
  undefine flit;
  flit.valid     := true;
  flit.first     := true;
  flit.index     := 0;
  flit.operation := packet_operation;
  flit.node      := packet_target;
  flit.status    := STATUS_SENT;
  flit.tag       := packet_tag;
end;

procedure MakeData(var flit: Flit; index: FlitIndex);
begin
  undefine flit;
  flit.valid := true;
  flit.first := false;
  flit.index := index;
  if index = 1 then
    flit.data := packet_data;
  else
    flit.data := 0;
  endif;
end;

-- CORE DOMAIN

procedure CoreAccess(n: NodeId);
begin
  alias nd: node[n] do

  assert !isundefined(packet_target) "core access with no packet outstanding";
  assert packet_target = n "core access at a node that the packet does not address";
  assert !isundefined(nd.request_tag) "core takes a request that has ended";
  assert nd.request_tag = packet_tag "core access for an earlier packet";
  assert !accessed "second core access for one packet";
  assert nd.request_operation = packet_operation "core access with the wrong operation";
  accessed := true;

  if nd.request_operation = OP_READ then
    nd.read_data := nd.core_register;
    access_value := nd.core_register;
  else
    assert nd.request_data = packet_data "core writes the wrong data";
    nd.core_register := nd.request_data;
  endif;

  endalias;
end;

-- Each two-flop synchronizer is one flag that takes its source's current value
-- at a free moment. Its output therefore shows the source as it was at some
-- earlier moment, and never older than a value that it has already shown.
ruleset n: NodeId do

  rule "request reaches the core"
    node[n].request_seen != node[n].request
  ==>
  begin
    node[n].request_seen := node[n].request;
  end;

  rule "acknowledge reaches the ring"
    node[n].ack_seen != CoreAck(n)
  ==>
  begin
    node[n].ack_seen := CoreAck(n);
  end;

  rule "ready reaches the ring"
    node[n].ready_seen != CoreReady(n)
  ==>
  begin
    node[n].ready_seen := CoreReady(n);
  end;

  rule "core takes the request"
    node[n].core_mode = CORE_IDLE & node[n].request_seen
  ==>
  begin
    CoreAccess(n);
    node[n].core_mode := CORE_ACK;
  end;

  rule "core ends the acknowledge"
    node[n].core_mode = CORE_ACK & !node[n].request_seen
  ==>
  begin
    node[n].core_mode := CORE_IDLE;
    undefine node[n].read_data;
  end;

  -- Reset release and memory initialization in one step. The minimum core
  -- reset length keeps the ready flag low until the ring side has seen it low,
  -- withdrawn its request, and the core has seen the request low.
  rule "core reset ends"
    node[n].core_mode = CORE_RESET & !node[n].ready_seen
    & !node[n].request & !node[n].request_seen
  ==>
  begin
    node[n].core_mode := CORE_IDLE;
    undefine node[n].read_data;
  end;

endruleset;

-- One rst_n reaches every core. The request synchronizer and the read data
-- register have no reset.
rule "core reset"
  resets_enabled
==>
begin
  for n: NodeId do
    node[n].core_mode     := CORE_RESET;
    node[n].core_register := 0;
  endfor;
  if master_mode != MASTER_IDLE & packet_target != NODE_COUNT then
    error_allowed := true;
  endif;
end;

-- RING NODES

procedure TakeHeader(n: NodeId; flit: Flit);
begin
  alias nd: node[n] do

  if flit.node = n then
    nd.ring_mode := RING_COLLECT;
    nd.held[0]   := flit;
    nd.count     := 1;
  else
    nd.ring_mode := RING_PASS;
    nd.output    := flit;
    nd.remaining := 2;
  endif;

  endalias;
end;

-- The request bus keeps its value in hardware. The model clears it once no
-- core can act on it, to keep the state space small, and the ownership check
-- stops a core that reads it later.
procedure ClearRequestBus(n: NodeId);
begin
  undefine node[n].request_operation;
  undefine node[n].request_data;
  undefine node[n].request_tag;
end;

procedure DropRequest(n: NodeId);
begin
  node[n].request := false;
  ClearRequestBus(n);
end;

procedure StartSend(n: NodeId);
begin
  node[n].ring_mode := RING_SEND;
  node[n].count     := 0;
end;

-- A node drops a data flit that comes before any header, and restarts on a
-- header inside a packet. Neither happens while the master keeps its rules,
-- so the model reports both as errors.
procedure NodeStep(n: NodeId; flit: Flit);
begin
  alias nd: node[n] do

  ClearFlit(nd.output);

  switch nd.ring_mode
  case RING_RESET:

  case RING_UNSYNC:
    if flit.valid then
      if flit.first then
        TakeHeader(n, flit);
      else
        error "data flit before any header";
      endif;
    endif;

  case RING_PASS:
    if flit.valid then
      if flit.first then
        assert nd.remaining = 0 "header inside a passing packet";
        TakeHeader(n, flit);
      else
        assert nd.remaining > 0 "data flit outside a packet";
        nd.output    := flit;
        nd.remaining := nd.remaining - 1;
      endif;
    endif;

  case RING_COLLECT:
    if flit.valid then
      assert !flit.first "header inside a held packet";
      assert flit.index = nd.count "data flit out of order";
      nd.held[nd.count] := flit;
      nd.count := nd.count + 1;
      if nd.count = 3 then
        nd.ring_mode := RING_CHECK;
      endif;
    endif;

  case RING_CHECK:
    assert !flit.valid "flit arrives while a packet is held";
    if !nd.ready_seen then
      nd.held[0].status := STATUS_ERROR;
      StartSend(n);
    elsif !nd.ack_seen then
      nd.request           := true;
      nd.request_operation := nd.held[0].operation;
      nd.request_data      := nd.held[1].data;
      nd.request_tag       := nd.held[0].tag;
      nd.ring_mode         := RING_WAIT_ACK;
    endif;

  case RING_WAIT_ACK:
    assert !flit.valid "flit arrives while a packet is held";
    if nd.ack_seen then
      nd.held[0].status := STATUS_OK;
      if nd.held[0].operation = OP_READ then
        assert !isundefined(nd.read_data) "acknowledge of a handshake that has ended";
        nd.held[1].data := nd.read_data;
      endif;
      DropRequest(n);
      StartSend(n);
    elsif !nd.ready_seen then
      nd.held[0].status := STATUS_ERROR;
      DropRequest(n);
      StartSend(n);
    endif;

  case RING_SEND:
    assert !flit.valid "flit arrives while a packet is held";
    nd.output := nd.held[nd.count];
    nd.count  := nd.count + 1;
    if nd.count = 3 then
      nd.ring_mode := RING_PASS;
      nd.remaining := 0;
      nd.count     := 0;
      for i: FlitIndex do
        ClearFlit(nd.held[i]);
      endfor;
    endif;
  endswitch;

  endalias;
end;

-- MASTER

procedure ForgetPacket();
begin
  undefine packet_target;
  undefine packet_operation;
  undefine packet_data;
  undefine accessed;
  undefine access_value;
  undefine error_allowed;
end;

procedure MasterReceive(flit: Flit);
begin
  if flit.valid then
    assert master_mode != MASTER_IDLE "flit returns with no packet outstanding";
    assert flit.index = master_received "flit returns out of order";
    assert flit.first = (flit.index = 0) "first marks the wrong flit";

    switch flit.index
    case 0:
      assert flit.operation = packet_operation & flit.node = packet_target
             & flit.tag = packet_tag "header returns changed";
      master_status := flit.status;
      if packet_target = NODE_COUNT then
        assert flit.status = STATUS_NO_NODE "packet for no node returns without status no node";
        assert !accessed "packet for no node made an access";
      elsif flit.status = STATUS_OK then
        assert accessed "status ok without an access";
      elsif flit.status = STATUS_ERROR then
        assert error_allowed "status error without a core reset";
      else
        error "packet for a node returns unanswered";
      endif;
    case 1:
      if master_status = STATUS_OK & packet_operation = OP_READ then
        assert flit.data = access_value "read data differs from the register";
      else
        assert flit.data = packet_data "data flit returns changed";
      endif;
    case 2:
      assert flit.data = 0 "data flit returns changed";
    endswitch;

    master_received := master_received + 1;
    if master_received = 3 then
      master_mode := MASTER_IDLE;
      undefine master_received;
      undefine master_status;
      ForgetPacket();
    endif;
  endif;
end;

-- One ring clock edge. Stages are updated from the return path backwards, so
-- each one reads the register ahead of it before that register changes.
procedure RingEdge();
var
  flit: Flit;
begin
  MasterReceive(return_flit);

  if node[0].ring_mode = RING_RESET then
    ClearFlit(return_flit);
  else
    return_flit := node[NODE_COUNT-1].output;
    if return_flit.valid & return_flit.first & return_flit.status = STATUS_SENT then
      return_flit.status := STATUS_NO_NODE;
    endif;
  endif;

  for n := NODE_COUNT-1 to 1 by -1 do
    NodeStep(n, node[n-1].output);
  endfor;
  if RingInReady() then
    NodeStep(0, master_output);
  else
    ClearFlit(flit);
    NodeStep(0, flit);
  endif;

  ClearFlit(master_output);
end;

rule "ring clock edge, master waits"
  true
==>
begin
  RingEdge();
end;

rule "ring clock edge, master sends a data flit"
  master_mode = MASTER_SEND & RingInReady()
==>
begin
  RingEdge();
  MakeData(master_output, master_sent);
  master_sent := master_sent + 1;
  if master_sent = 3 then
    master_mode := MASTER_WAIT;
    undefine master_sent;
  endif;
end;

ruleset target: Target; operation: Operation; data: Value do
  rule "ring clock edge, master sends a header"
    master_mode = MASTER_IDLE & RingInReady()
    & (operation = OP_WRITE | data = 0)
  ==>
  begin
    RingEdge();

    packet_target    := target;
    packet_operation := operation;
    packet_data      := data;
    packet_tag       := !packet_tag;
    accessed         := false;
    error_allowed    := false;
    if target != NODE_COUNT then
      error_allowed := !CoreReady(target) | !node[target].ready_seen;
    endif;

    MakeHeader(master_output);
    master_mode     := MASTER_SEND;
    master_sent     := 1;
    master_received := 0;
  end;
endruleset;

-- RING RESET

-- The master owns ring_rst_n. It withdraws its flit and drops its packet when
-- it asserts the reset. The nodes enter reset at one ring edge here. In the
-- hardware their synchronizers differ by up to one edge, which only moves a
-- flit of the lost packet into a node already in reset, or from the return
-- register to the master, which ignores returns until ring_in_ready rises.
rule "ring reset asserted"
  resets_enabled & !ring_reset_asserted
==>
begin
  ring_reset_asserted := true;
  master_mode         := MASTER_IDLE;
  ClearFlit(master_output);
  undefine master_sent;
  undefine master_received;
  undefine master_status;

  for n: NodeId do
    alias nd: node[n] do
    nd.ring_mode := RING_RESET;
    nd.request   := false;
    undefine nd.remaining;
    undefine nd.count;
    for i: FlitIndex do
      ClearFlit(nd.held[i]);
    endfor;
    ClearFlit(nd.output);
    endalias;
  endfor;
  ClearFlit(return_flit);
end;

-- The minimum ring reset length keeps the reset asserted until every core has
-- seen its request low and dropped its acknowledge. The nodes then leave reset
-- together, since no flit is left to meet their skew.
rule "ring reset released"
  ring_reset_asserted
  & forall n: NodeId do
      !node[n].request_seen & node[n].core_mode != CORE_ACK
    end
==>
begin
  ring_reset_asserted := false;
  for n: NodeId do
    node[n].ring_mode := RING_UNSYNC;
    ClearRequestBus(n);
  endfor;
  ForgetPacket();
end;

-- From here on no reset is asserted, so the liveness check asks for recovery
-- without further resets.
rule "resets stop"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

-- START

startstate "both resets released"
begin
  for n: NodeId do
    alias nd: node[n] do
    nd.ring_mode := RING_UNSYNC;
    undefine nd.remaining;
    undefine nd.count;
    for i: FlitIndex do
      ClearFlit(nd.held[i]);
    endfor;
    ClearFlit(nd.output);
    nd.request         := false;
    undefine nd.request_operation;
    undefine nd.request_data;
    undefine nd.request_tag;
    nd.ack_seen        := false;
    nd.ready_seen      := false;
    nd.core_mode       := CORE_IDLE;
    nd.request_seen    := false;
    nd.core_register   := 0;
    undefine nd.read_data;
    endalias;
  endfor;

  ClearFlit(return_flit);
  ring_reset_asserted := false;
  resets_enabled      := true;

  master_mode := MASTER_IDLE;
  ClearFlit(master_output);
  undefine master_sent;
  undefine master_received;
  undefine master_status;
  ForgetPacket();
  packet_tag := false;
end;

-- PROPERTIES

liveness "master can send again"
  !resets_enabled & master_mode = MASTER_IDLE & RingInReady();
