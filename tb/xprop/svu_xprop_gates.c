#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

static vpiHandle *outputs;
static int output_count;
static int armed;
static int unknown_count;

static int is_unknown(PLI_INT32 value)
{
    return value == vpiX || value == vpiZ;
}

static void report(vpiHandle net)
{
    s_vpi_time now;

    unknown_count++;
    if (unknown_count == 1) {
        now.type = vpiScaledRealTime;
        vpi_get_time(net, &now);
        vpi_printf("xprop: %s unknown at %.3f ns\n", vpi_get_str(vpiFullName, net), now.real);
    }
}

static PLI_INT32 changed(p_cb_data data)
{
    if (armed && is_unknown(data->value->value.scalar)) {
        report(data->obj);
    }
    return 0;
}

static int watch(vpiHandle cell, const char *pin)
{
    vpiHandle net;
    s_cb_data callback;
    static s_vpi_time time_format = {vpiSuppressTime, 0, 0, 0.0};
    static s_vpi_value value_format = {vpiScalarVal, {0}};

    net = vpi_handle_by_name((PLI_BYTE8 *)pin, cell);
    if (net == NULL) {
        vpi_printf("xprop: %s has no pin %s\n", vpi_get_str(vpiFullName, cell), pin);
        return 0;
    }
    outputs = realloc(outputs, (size_t)(output_count + 1) * sizeof(vpiHandle));
    outputs[output_count++] = net;

    memset(&callback, 0, sizeof(callback));
    callback.reason = cbValueChange;
    callback.cb_rtn = changed;
    callback.obj = net;
    callback.time = &time_format;
    callback.value = &value_format;
    vpi_register_cb(&callback);
    return 1;
}

// every instance of the cell below a scope, generate blocks included
static int search(vpiHandle scope, const char *cell, const char *pin)
{
    vpiHandle scopes;
    vpiHandle inner;
    const char *name;
    int found = 1;

    scopes = vpi_iterate(vpiInternalScope, scope);
    if (scopes == NULL) {
        return 1;
    }
    while ((inner = vpi_scan(scopes)) != NULL) {
        name = vpi_get(vpiType, inner) == vpiModule ? vpi_get_str(vpiDefName, inner) : NULL;
        if (name != NULL && strcmp(name, cell) == 0) {
            found &= watch(inner, pin);
        } else {
            found &= search(inner, cell, pin);
        }
    }
    return found;
}

static char *string_argument(vpiHandle arguments)
{
    s_vpi_value value;

    value.format = vpiStringVal;
    vpi_get_value(vpi_scan(arguments), &value);
    return strdup(value.value.str);
}

static void put_int(vpiHandle call, int result)
{
    s_vpi_value value;

    value.format = vpiIntVal;
    value.value.integer = result;
    vpi_put_value(call, &value, NULL, vpiNoDelay);
}

// $xprop_gates_watch(cell, pin): the number of instances watched, or -1 where one lacks the pin
static PLI_INT32 gates_watch(PLI_BYTE8 *unused)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle tops;
    vpiHandle top;
    char *cell;
    char *pin;
    int found = 1;

    (void)unused;
    cell = string_argument(arguments);
    pin = string_argument(arguments);
    vpi_free_object(arguments);

    tops = vpi_iterate(vpiModule, NULL);
    while (tops != NULL && (top = vpi_scan(tops)) != NULL) {
        found &= search(top, cell, pin);
    }
    put_int(call, found ? output_count : -1);
    free(cell);
    free(pin);
    return 0;
}

// $xprop_gates_arm(): from here on an unknown value counts, and those present now count at once
static PLI_INT32 gates_arm(PLI_BYTE8 *unused)
{
    s_vpi_value value;

    (void)unused;
    armed = 1;
    for (int i = 0; i < output_count; i++) {
        value.format = vpiScalarVal;
        vpi_get_value(outputs[i], &value);
        if (is_unknown(value.value.scalar)) {
            report(outputs[i]);
        }
    }
    put_int(vpi_handle(vpiSysTfCall, NULL), unknown_count);
    return 0;
}

// $xprop_gates_unknown(): unknown values seen since arming
static PLI_INT32 gates_unknown(PLI_BYTE8 *unused)
{
    (void)unused;
    put_int(vpi_handle(vpiSysTfCall, NULL), unknown_count);
    return 0;
}

static void register_function(const char *name, PLI_INT32 (*calltf)(PLI_BYTE8 *))
{
    s_vpi_systf_data function;

    memset(&function, 0, sizeof(function));
    function.type = vpiSysFunc;
    function.sysfunctype = vpiIntFunc;
    function.tfname = (PLI_BYTE8 *)name;
    function.calltf = calltf;
    vpi_register_systf(&function);
}

static void register_functions(void)
{
    register_function("$xprop_gates_watch", gates_watch);
    register_function("$xprop_gates_arm", gates_arm);
    register_function("$xprop_gates_unknown", gates_unknown);
}

void (*vlog_startup_routines[])(void) = {register_functions, NULL};
